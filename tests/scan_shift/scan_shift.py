#!/usr/bin/env python3
# usage: tests/scan_shift/scan_shift.py ltm_channel|bignay_ltm [VARIANT] [--channel-variant VARIANT] [--out DIR] [--damaged]
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PLATFORM = "ihp-sg13g2"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
VARIANT = {
    "ltm_channel": os.environ.get("CHANNEL_VARIANT", "base"),
    "bignay_ltm": os.environ.get("TOP_VARIANT", "base"),
}

# An electrical ECO keeps its source's chains and writes no chain report of its own
ECO_SOURCE = {os.environ.get("ECO_VARIANT", "eco"): os.environ.get("ECO_SOURCE_VARIANT", "base")}

# Stitching happens in global placement, so any later database has the chains
STAGES = ["6_final", "5_route", "5_1_grt", "4_cts", "3_place", "3_5_place_dp", "3_4_place_resized", "3_3_place_gp"]


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s (see {log})")
        except FileNotFoundError:
            fail(f"{command[0]} not found")


def level_dirs(level):
    variant = VARIANT[level]
    results = ROOT / "build" / level / "results" / PLATFORM / level / variant
    reports = ROOT / "build" / level / "reports" / PLATFORM / level / variant
    return results, reports


def netlist(level, work):
    results, _ = level_dirs(level)
    final = results / "6_final.v"
    if final.exists():
        return final
    for stage in STAGES:
        database = results / f"{stage}.odb"
        if database.exists():
            written = work / f"{level}_{stage}.v"
            if not written.exists() or written.stat().st_mtime < database.stat().st_mtime:
                script = work / f"{level}_write.tcl"
                script.write_text(f"read_db {database}\nwrite_verilog {written}\nexit\n")
                status = run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                             work / f"{level}_write.log", 600)
                if status != 0 or not written.exists():
                    fail(f"could not write the netlist of {database}")
            return written
    fail(f"no stitched database of {level} in {results}")


def chain_report(level):
    _, reports = level_dirs(level)
    report = reports / "scan_chains.txt"
    if not report.exists() and VARIANT[level] in ECO_SOURCE:
        report = reports.parent / ECO_SOURCE[VARIANT[level]] / "scan_chains.txt"
    if not report.exists():
        fail(f"missing {report}")
    chains = {}
    for number, line in enumerate(report.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{report}:{number}: cannot parse '{line}'")
        bit, index, name = int(fields[0]), int(fields[1]), fields[2].replace("\\", "")
        flops = chains.setdefault(bit, [])
        if index != len(flops):
            fail(f"{report}:{number}: chain {bit} index {index} out of order")
        flops.append(name)
    return chains


def scan_flops(text):
    return {match.group(1) for match in re.finditer(r"^\s*sg13g2_sdf\w+\s+\\?(\S+)\s*\(", text, re.M)}


# Chains as wired in a netlist
# A routed netlist's chains can differ from the stitching report, for example when a later placement of
# the same variant rewrote the report. They are therefore traced back from each scan output through
# buffers, hold delays and flops to the scan input, and a partition's chain counts as one segment.

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\((.*?)\);", re.M | re.S)
PASSING = re.compile(r"sg13g2_(buf|dlygate|dlyb)\w*")


def net_name(text):
    return text.strip().lstrip("\\").strip()


class Wiring:
    def __init__(self, text, partition=None):
        self.aliases = {net_name(left): net_name(right)
                        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M)}
        self.drivers = {}
        self.partitions = set()
        for cell, name, body in INSTANCE.findall(text):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
                if value.startswith("{"):
                    for index, net in enumerate(reversed(value[1:-1].split(","))):
                        pins[f"{pin}[{index}]"] = net_name(net)
                else:
                    pins[pin] = net_name(value)
            name = net_name(name)
            if cell == partition:
                self.partitions.add(name)
            outputs = [pin for pin in pins if pin in ("Q", "Q_N", "X", "Y", "L_HI", "L_LO")]
            if cell == partition:
                outputs = [pin for pin in pins if pin.startswith("scan_out[")]
            for pin in outputs:
                self.drivers[pins[pin]] = (cell, name, pin, pins)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def chain(self, bit, partition=None, partition_chains=None):
        """Flops from scan_in[bit] to scan_out[bit] in shift order."""
        flops = []
        seen = set()
        net = self.resolve(f"scan_out[{bit}]")
        while net != f"scan_in[{bit}]":
            if net in seen:
                fail(f"scan_out[{bit}] leads back into a loop at {net}")
            seen.add(net)
            if net not in self.drivers:
                fail(f"scan_out[{bit}] leads back to {net}, which no cell drives")
            cell, name, pin, pins = self.drivers[net]
            if cell.startswith("sg13g2_sdf") and pin == "Q":
                flops.append(name)
                net = pins.get("SCD", "")
            elif PASSING.fullmatch(cell) and pin == "X":
                net = pins.get("A", "")
            elif cell == partition:
                index = int(pin[len("scan_out["):-1])
                if index not in partition_chains:
                    fail(f"scan_out[{bit}] leads back to {name}/{pin}, which ends no chain of {partition}")
                flops += [f"{name}/{flop}" for flop in reversed(partition_chains[index])]
                net = pins.get(f"scan_in[{index}]", "")
            else:
                fail(f"scan_out[{bit}] leads back through {cell} {name}/{pin}")
            net = self.resolve(net)
        return flops[::-1]


def wired(level, text, partition_chains=None):
    """Every chain of the level as wired, and the part of each that is the level's own flops."""
    width = scan_width(ports(text, level), level)
    partition = "ltm_channel" if partition_chains is not None else None
    wiring = Wiring(text, partition)
    chains = {bit: wiring.chain(bit, partition, partition_chains) for bit in range(width)}
    empty = [bit for bit, flops in chains.items() if not flops]
    if empty:
        fail(f"scan_in and scan_out of {level} meet with no flop between them on chains {empty}")

    inside = tuple(f"{name}/" for name in wiring.partitions)
    own = {bit: [flop for flop in flops if not flop.startswith(inside)] for bit, flops in chains.items()}
    on_chains = [flop for flops in own.values() for flop in flops]
    if len(on_chains) != len(set(on_chains)):
        fail(f"a flop of {level} lies on two chains")
    in_netlist = scan_flops(text)
    if set(on_chains) != in_netlist:
        missing = sorted(in_netlist - set(on_chains))[:5]
        fail(f"{len(in_netlist - set(on_chains))} scan flops of {level} lie on no chain from scan_in to scan_out, "
             f"such as {missing}")

    # The stitching report, against the wiring
    report = chain_report(level)
    agree(report, text, level)
    differ = [bit for bit in own if own[bit] and own[bit] != report.get(bit, [])]
    if differ:
        print(f"scan_shift: note: the chain report of {level} gives other members or another order than the "
              f"wiring on chains {differ}; the wiring is shifted")
    return chains, own


def scan_width(port_list, level):
    found = [bits for direction, bits, name in port_list if name == "scan_in"]
    if not found:
        fail(f"{level} has no scan_in port")
    return int(re.match(r"\[(\d+):", found[0]).group(1)) + 1 if found[0] else 1


def ports(text, module):
    header = re.search(rf"^module {module}\b.*?;\n(.*?)^\s*(?:wire|sg13g2_|RM_|ltm_|endmodule)", text, re.M | re.S)
    if not header:
        fail(f"no module {module} in its netlist")
    found = []
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);", header.group(1), re.M):
        found.append((direction, width, name))
    return found


def damage(text, instance):
    pattern = re.compile(rf"(\\?{re.escape(instance)}\s*\((?:(?!\);).)*?\.SCD\()([^)]*)(\))", re.S)
    damaged, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        fail(f"could not break the chain at {instance}")
    return damaged


def testbench(module, port_list, lengths):
    width = max(lengths) + 1
    longest = max(lengths.values())
    connections = []
    for direction, bits, name in port_list:
        if name in ("clk_pix", "clk_reg", "clk_test", "scan_in", "scan_out"):
            value = name
        elif direction != "input":
            value = ""
        elif name in ("test_mode", "scan_en") or re.fullmatch(r"rst_\w+_n", name):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{name}({value})")
    length_list = ", ".join(str(lengths.get(bit, 0)) for bit in range(width))
    port_map = ",\n".join(connections)
    return f"""`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = {width};
  localparam int CYCLES = 2 * {longest} + 64;
  localparam int LENGTH [CHAINS] = '{{{length_list}}};

  logic clk_pix = 1'b0;
  logic clk_reg = 1'b0;
  logic clk_test = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // The functional clocks keep running, so a flop that misses the test clock mux loses its bits
  always #3.606 clk_pix = !clk_pix;
  always #10.3 clk_reg = !clk_reg;

  {module} dut (
{port_map}
  );

  logic [CHAINS-1:0] pattern [CYCLES];
  int compared [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];

  // Pseudo-random bits from x^31 + x^28 + 1, a seed per chain
  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      logic [30:0] state;
      state = 31'h2A5F_1C3B ^ 31'(c * 7919 + 1);
      for (int k = 0; k < CYCLES; k++) begin
        pattern[k][c] = state[0];
        state = {{state[0] ^ state[3], state[30:1]}};
      end
      compared[c] = 0;
      errors[c] = 0;
      first_error[c] = -1;
    end
  end

  // Each 40 ns shift cycle drives scan_in, strobes scan_out, then pulses clk_test high from 10 to 30 ns
  initial begin
    int total;
    #1;
    for (int k = 0; k < CYCLES; k++) begin
      scan_in = pattern[k];
      #5;
      for (int c = 0; c < CHAINS; c++) begin
        if (LENGTH[c] > 0 && k >= LENGTH[c]) begin
          compared[c]++;
          if (scan_out[c] !== pattern[k - LENGTH[c]][c]) begin
            errors[c]++;
            if (first_error[c] < 0) first_error[c] = k;
          end
        end
      end
      #5 clk_test = 1'b1;
      #20 clk_test = 1'b0;
      #10;
    end

    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (LENGTH[c] > 0) begin
        if (errors[c] == 0) $display("SCAN chain %0d: %0d flops, %0d bits compared", c, LENGTH[c], compared[c]);
        else $display("SCAN chain %0d: %0d flops, %0d of %0d bits wrong, first at shift %0d",
                      c, LENGTH[c], errors[c], compared[c], first_error[c]);
        total += errors[c];
      end
    end
    if (total == 0) $display("SCAN RESULT PASS");
    else $display("SCAN RESULT FAIL");
    $finish;
  end

endmodule
"""


def agree(chains, text, level):
    in_netlist = scan_flops(text)
    in_report = {name for flops in chains.values() for name in flops}
    if in_netlist != in_report:
        missing = sorted(in_netlist - in_report)[:5]
        unknown = sorted(in_report - in_netlist)[:5]
        fail(f"chain report and netlist of {level} disagree: off every chain {missing}, not in netlist {unknown}")


def main():
    arguments = sys.argv[1:]
    damaged = False
    out = None
    levels = []
    while arguments:
        argument = arguments.pop(0)
        if argument == "--damaged":
            damaged = True
        elif argument in ("--out", "--channel-variant") and arguments:
            value = arguments.pop(0)
            if argument == "--out":
                out = Path(value).resolve()
            else:
                VARIANT["ltm_channel"] = value
        elif argument.startswith("-"):
            fail(f"unknown option {argument}")
        else:
            levels.append(argument)
    if not 1 <= len(levels) <= 2 or levels[0] not in VARIANT:
        fail("give one level, ltm_channel or bignay_ltm, and at most one variant")
    level = levels[0]
    if len(levels) == 2:
        VARIANT[level] = levels[1]
    work = (out or ROOT / "build" / "scan_shift") / (level + ("_damaged" if damaged else ""))
    work.mkdir(parents=True, exist_ok=True)

    # Netlists and chains
    sources = []
    partition_chains = None
    if level == "bignay_ltm":
        partition = netlist("ltm_channel", work)
        print(f"scan_shift: ltm_channel from {partition.relative_to(ROOT)}")
        partition_chains, _ = wired("ltm_channel", partition.read_text())
        sources.append(partition)
    top_netlist = netlist(level, work)
    print(f"scan_shift: {level} from {top_netlist.relative_to(ROOT)}")
    text = top_netlist.read_text()
    port_list = ports(text, level)
    chains, own = wired(level, text, partition_chains)
    lengths = {bit: len(flops) for bit, flops in chains.items()}

    if damaged:
        broken = min((bit for bit in own if own[bit]), key=lambda bit: (bit != 1, bit))
        flop = own[broken][len(own[broken]) // 2]
        print(f"scan_shift: damaged netlist, chain {broken} broken at {flop}")
        text = damage(text, flop)
        top_netlist = work / f"{level}_damaged.v"
        top_netlist.write_text(text)
    sources.append(top_netlist)

    # Cell models
    cells = work / "sg13g2_cells.v"
    liberty = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    if not liberty.exists():
        fail(f"missing {liberty}")
    status = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {liberty}; write_verilog -noattr {cells}"],
                 work / "cells.log", 300)
    if status != 0:
        fail(f"yosys could not model the cells (see {work / 'cells.log'})")
    sram = KIT / "sg13g2_sram" / "verilog"
    models = [sram / f"RM_IHPSG13_{name}_c2_bm_bist.v" for name in ("1P_256x64", "1P_256x32", "2P_256x32")]
    models += [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    for model in models:
        if not model.exists():
            fail(f"missing {model}")

    bench = work / "scan_shift_tb.sv"
    bench.write_text(testbench(level, port_list, lengths))

    # Build and shift
    command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb",
               "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-CFLAGS", "-O1", "--Mdir", str(work / "obj"), "-o", "scan_shift",
               str(bench), str(cells), str(ROOT / "tests" / "scan_shift" / "clock_gate_cells.v")]
    command += [str(model) for model in models] + [str(source) for source in sources]
    if run(command, work / "verilator.log", 1800) != 0:
        fail(f"Verilator could not build the shift bench (see {work / 'verilator.log'})")
    log = work / "shift.log"
    status = run([str(work / "obj" / "scan_shift")], log, 1800)
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith("SCAN chain"):
            print(line)
    if "SCAN RESULT PASS" not in lines:
        fail(f"shift mismatch or no result (status {status}, see {log})")
    print(f"PASS scan_shift {level}: {len(lengths)} chains, longest {max(lengths.values())}")


main()
