# Cell counts of the specification's Size section, by level and by unit
import argparse
import json
import os
import re
import subprocess
import tempfile

# Units by instance path in the synthesised netlist
# A module goes to the row of the longest path that holds it. Synchronisers and clock gates
# instantiated inside a unit stay with that unit, and those at the level's own root fall to glue.
PARTITION_UNITS = [
    ("Gain interpolator", "u_pipe.u_interp"),
    ("Rest of the pixel pipeline", "u_pipe"),
    ("Position sets", "u_position"),
    ("BIST engine and access port", "u_bist"),
    ("Histogram", "u_histogram"),
    ("Curve link receiver", "u_curve_rx"),
    ("Curve banks", "u_banks"),
    ("Clock mux, reset synchroniser, BIST-mode registers and glue", ""),
]

TOP_UNITS = [
    ("Global-histogram frame sums", "u_engine.u_raw_curve.u_global_hist"),
    ("Raw-curve builder", "u_engine.u_raw_curve"),
    ("Node units", "u_engine.u_frame_job.g_unit"),
    ("Normalising divider", "u_engine.u_raw_curve.u_divider"),
    ("Frame-end job control", "u_engine.u_frame_job"),
    ("Histogram link receivers", "u_engine.g_rx"),
    ("Curve link senders", "u_engine.u_curve_tx"),
    ("Engine SRAM ports and data registers", "u_engine"),
    ("Register file", "u_regfile"),
    ("March engine and access of the top's SRAMs", "u_top_bist"),
    ("Configuration shadows", "u_cfg_pix"),
    ("Status and event counts", "u_status"),
    ("BIST sequencer", "u_bist_seq"),
    ("TAP", "u_tap"),
    ("Reset and BIST-mode synchronisers, clock muxes and glue", ""),
]

ENGINE = "u_engine"
NODE_UNIT = re.compile(r"u_engine\.u_frame_job\.g_unit\[(\d+)\]")
STANDARD_CELL = re.compile(r"^sg13g2_")
REGISTER = re.compile(r"^sg13g2_s?df")

ODB_SCRIPT = """
read_db $::env(SIZE_ODB)
set block [ord::get_db_block]
puts "design [$block getName] [$block getDbUnitsPerMicron]"
set masters [dict create]
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
dict for {name count} $masters {
  set master [[ord::get_db] findMaster $name]
  puts "master $name [$master getType] [$master getWidth] [$master getHeight] $count"
}
"""


def read_odb(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(ODB_SCRIPT)
    try:
        run = subprocess.run(["openroad", "-no_init", "-exit", script.name],
                             env=dict(os.environ, SIZE_ODB=path),
                             capture_output=True, text=True, check=True)
    finally:
        os.unlink(script.name)
    design = None
    masters = []
    for line in run.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["design"]:
            design = fields[1]
            units = int(fields[2])
        elif fields[:1] == ["master"]:
            name, kind, width, height, count = fields[1:]
            area = int(width) * int(height) / units**2
            masters.append((name, kind, area, int(count)))
    if design is None:
        raise SystemExit(f"no design read from {path}:\n{run.stderr}")
    return design, masters


def placed_figures(masters, partition):
    # Fill and macros are left out, antenna diodes and delay cells stay in
    placed = sum(count for _, kind, _, count in masters
                 if kind not in ("BLOCK", "CORE_SPACER"))
    srams = [(area, count) for name, kind, area, count in masters
             if kind == "BLOCK" and name != partition]
    return {
        "placed": placed,
        "srams": sum(count for _, count in srams),
        "macro_um2": sum(area * count for area, count in srams),
    }


def read_netlist(path, top, liberty):
    handle, output = tempfile.mkstemp(suffix=".json")
    os.close(handle)
    try:
        subprocess.run(["yosys", "-q", "-p",
                        f"read_liberty -lib {liberty}; read_verilog {path}; "
                        f"hierarchy -top {top}; tee -q -o {output} stat -json"],
                       capture_output=True, text=True, check=True)
        with open(output) as stat:
            modules = json.load(stat)["modules"]
    finally:
        os.unlink(output)

    # Module names carry their instance path after '$' once the flow has uniquified them
    counts = {}
    for name, module in modules.items():
        name = name.lstrip("\\")
        path = name.split("$", 1)[1] if "$" in name else top
        if path != top and not path.startswith(top + "."):
            raise SystemExit(f"{path}: module {name} has no instance path under {top}")
        path = path[len(top) + 1:]
        types = module["num_cells_by_type"]
        cells = sum(n for cell, n in types.items() if STANDARD_CELL.match(cell))
        registers = sum(n for cell, n in types.items() if REGISTER.match(cell))
        if path in counts:
            raise SystemExit(f"{path}: two modules with one instance path")
        counts[path] = (registers, cells)
    return counts


def inside(path, prefix):
    return prefix == "" or path == prefix or path.startswith((prefix + ".", prefix + "["))


def by_unit(counts, units):
    rows = {label: [0, 0] for label, _ in units}
    for path, (registers, cells) in counts.items():
        label = max((unit for unit in units if inside(path, unit[1])),
                    key=lambda unit: len(unit[1]))[0]
        rows[label][0] += registers
        rows[label][1] += cells
    return [(label, registers, cells) for label, (registers, cells) in rows.items()]


def total(counts, prefix=""):
    registers = sum(r for path, (r, _) in counts.items() if inside(path, prefix))
    cells = sum(c for path, (_, c) in counts.items() if inside(path, prefix))
    return registers, cells


def node_units(counts):
    return len({NODE_UNIT.match(path).group(1) for path in counts if NODE_UNIT.match(path)})


def percent(part, whole):
    return f"{round(100 * part / whole)}%"


def print_units(title, rows):
    print(f"\n{title}")
    print(f"  {'unit':<60} {'registers':>9} {'other':>7} {'total':>7}")
    for label, registers, cells in rows:
        print(f"  {label:<60} {registers:>9,} {cells - registers:>7,} {cells:>7,}")
    registers = sum(row[1] for row in rows)
    cells = sum(row[2] for row in rows)
    print(f"  {'Total':<60} {registers:>9,} {cells - registers:>7,} {cells:>7,}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("partition_netlist")
    parser.add_argument("partition_odb")
    parser.add_argument("top_netlist")
    parser.add_argument("top_odb")
    parser.add_argument("--sweep", nargs="*", default=[], metavar="TOP_NETLIST",
                        help="top netlists synthesised with other NODE_UNITS values")
    parser.add_argument("--liberty", default=os.path.expandvars(
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"))
    args = parser.parse_args()

    partition, partition_masters = read_odb(args.partition_odb)
    top, top_masters = read_odb(args.top_odb)
    channel = placed_figures(partition_masters, partition)
    own = placed_figures(top_masters, partition)
    instances = sum(count for name, _, _, count in top_masters if name == partition)

    channel_counts = read_netlist(args.partition_netlist, partition, args.liberty)
    top_counts = read_netlist(args.top_netlist, top, args.liberty)
    channel_registers, channel_cells = total(channel_counts)
    own_registers, own_cells = total(top_counts)

    # Unique counts the partition once, in all counts every instance
    print("Cells and macros")
    print(f"  {'level':<22} {'synthesised':>22} {'registers':>9} {'placed':>8} {'SRAMs':>5} {'macros mm2':>10}")
    print(f"  {partition:<22} {channel_cells:>22,} {channel_registers:>9,} {channel['placed']:>8,}"
          f" {channel['srams']:>5} {channel['macro_um2'] / 1e6:>10.3f}")
    print(f"  {top + ' own logic':<22} {own_cells:>22,} {own_registers:>9,} {own['placed']:>8,}"
          f" {own['srams']:>5} {own['macro_um2'] / 1e6:>10.3f}")
    synthesised = (f"{instances * channel_cells + own_cells:,} in all,"
                   f" {channel_cells + own_cells:,} unique")
    print(f"  {f'whole block ({instances} x)':<22} {synthesised:>22}"
          f" {instances * channel_registers + own_registers:>9,}"
          f" {instances * channel['placed'] + own['placed']:>8,}"
          f" {instances * channel['srams'] + own['srams']:>5}"
          f" {(instances * channel['macro_um2'] + own['macro_um2']) / 1e6:>10.3f}")
    print(f"  growth from synthesis to placement: {partition} {percent(channel['placed'] - channel_cells, channel_cells)},"
          f" {top} own logic {percent(own['placed'] - own_cells, own_cells)}")

    partition_rows = by_unit(channel_counts, PARTITION_UNITS)
    print_units(f"{partition} by unit", partition_rows)
    print(f"  {partition_rows[0][0]} share: {percent(partition_rows[0][2], channel_cells)}")

    print_units(f"{top} own logic by unit (NODE_UNITS = {node_units(top_counts)})",
                by_unit(top_counts, TOP_UNITS))
    print(f"  curve engine: {total(top_counts, ENGINE)[1]:,} of {own_cells:,}")

    print("\nTop cells by NODE_UNITS")
    print(f"  {'NODE_UNITS':>10} {'curve engine':>12} {'own logic':>10}")
    for path in [args.top_netlist] + args.sweep:
        counts = read_netlist(path, top, args.liberty)
        print(f"  {node_units(counts):>10} {total(counts, ENGINE)[1]:>12,} {total(counts)[1]:>10,}")


if __name__ == "__main__":
    main()
