#!/usr/bin/env python3
# usage: compare.py --corners "C..." --modes "M..." --partition-timing DIR --margins "C NS ..." [--step NS] WORK
#
# Joins the hierarchical and flat hold tables that run.sh wrote in WORK, per input pin and per
# partition endpoint, and writes pins.tsv, results.tsv and internal.tsv (the 20 largest losses of each
# instance) there. Fails when a corner's margin in the constraints is below the view's worst optimism
# there.
import argparse
import math
import os
import sys

INSTANCES = ["u_channel0", "u_channel1", "u_channel2", "u_channel3"]
COLUMNS = ["kind", "instance", "pin", "ns", "role", "clock", "startpoint"]


def fail(message):
    print(f"compare: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_table(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path} has no table header")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            rows.append(dict(zip(header, fields)))
    # A session that stopped early leaves no closing row
    if not rows or rows[-1]["kind"] != "end":
        fail(f"{path} has no closing row")
    counted = sum(1 for row in rows if row["kind"] in ("input", "endpoint"))
    if str(counted) != rows[-1]["ns"]:
        fail(f"{path} holds {counted} rows, its closing row says {rows[-1]['ns']}")
    return rows


def number(text, path):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: '{text}' is no number")


def view_pins(path):
    pins = {}
    for row in read_table(path):
        if row["kind"] != "input":
            continue
        slack = number(row["ns"], path)
        pin = plain(row["pin"])
        if pin not in pins or slack < pins[pin][0]:
            pins[pin] = (slack, plain(row["startpoint"]))
    if not pins:
        fail(f"{path} holds no input pin")
    return pins


def flat_tables(path):
    pins = {}
    endpoints = {}
    for row in read_table(path):
        if row["kind"] == "input":
            slack = None if row["ns"] == "none" else number(row["ns"], path)
            pins[plain(row["pin"])] = (slack, plain(row["startpoint"]))
        elif row["kind"] == "endpoint":
            endpoints[plain(row["pin"])] = (number(row["ns"], path), plain(row["startpoint"]))
    if not pins or not endpoints:
        fail(f"{path} lacks input pins or endpoints")
    return pins, endpoints


# Worst slack per endpoint of the partition signed off alone, from sign-off's own facts
def alone_endpoints(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    endpoints = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] != ["slack", "min"]:
                continue
            slack = number(fields[4], path)
            pin = plain(fields[5])
            if pin not in endpoints or slack < endpoints[pin][0]:
                endpoints[pin] = (slack, plain(fields[6]))
    if not endpoints:
        fail(f"{path} holds no hold slack")
    return endpoints


def ceiling(value, step):
    return math.ceil(round(value / step, 6)) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corners", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--partition-timing", required=True)
    parser.add_argument("--margins", required=True)
    parser.add_argument("--step", type=float, default=0.005)
    parser.add_argument("work")
    arguments = parser.parse_args()
    work = arguments.work

    pin_rows = []
    result_rows = []
    internal_rows = []
    worst = {}
    least_view = {}
    for corner in arguments.corners.split():
        for mode in arguments.modes.split():
            view = view_pins(f"{work}/view.{mode}.{corner}.tsv")
            flat, flat_ends = flat_tables(f"{work}/flat.{mode}.{corner}.tsv")
            alone = alone_endpoints(f"{arguments.partition_timing}/{mode}/{corner}/sta.tsv")
            for instance in INSTANCES:
                prefix = instance + "/"
                names = sorted(pin for pin in set(view) | set(flat) if pin.startswith(prefix))
                compared = []
                view_only = []
                flat_only = []
                for pin in names:
                    view_slack, startpoint = view.get(pin, (None, "-"))
                    flat_slack, load = flat.get(pin, (None, "-"))
                    if view_slack is None and flat_slack is None:
                        continue
                    if flat_slack is None:
                        view_only.append(pin)
                    elif view_slack is None:
                        flat_only.append(pin)
                    else:
                        optimism = view_slack - flat_slack
                        compared.append((optimism, pin, view_slack, flat_slack))
                        pin_rows.append([corner, mode, instance, pin, f"{view_slack:.4f}", f"{flat_slack:.4f}",
                                         f"{optimism:.4f}", startpoint, load])
                if not compared:
                    fail(f"no input pin of {instance} is timed in both sessions, {mode} at {corner}")
                compared.sort()
                highest = compared[-1]
                lowest = compared[0]
                # pins within 1 ps of the worst optimism
                close = [entry[1][len(prefix):] for entry in reversed(compared) if entry[0] > highest[0] - 0.001]

                # Endpoints inside the partition whose worst path starts inside it too
                losses = []
                for pin, (slack, startpoint) in flat_ends.items():
                    if not pin.startswith(prefix) or not startpoint.startswith(prefix):
                        continue
                    own = alone.get(pin[len(prefix):])
                    if own is None or "/" not in own[1]:
                        continue
                    losses.append((own[0] - slack, pin[len(prefix):], slack, own[0]))
                if not losses:
                    fail(f"no endpoint inside {instance} matches the partition's own sign-off, {mode} at {corner}")
                internal_worst = min(losses, key=lambda entry: entry[2])
                loss = max(losses)

                result_rows.append([corner, mode, instance, str(len(compared)), str(len(view_only)), str(len(flat_only)),
                                    f"{highest[0]:.4f}", ",".join(close[:4]) + (",..." if len(close) > 4 else ""),
                                    f"{lowest[0]:.4f}", lowest[1][len(prefix):],
                                    f"{min(entry[2] for entry in compared):.4f}", f"{min(entry[3] for entry in compared):.4f}",
                                    f"{internal_worst[2]:.4f}", f"{internal_worst[3]:.4f}", internal_worst[1],
                                    f"{loss[0]:.4f}", loss[1], str(len(losses))])
                internal_rows += [[corner, mode, instance, name, f"{flat_slack:.4f}", f"{own_slack:.4f}", f"{difference:.4f}"]
                                  for difference, name, flat_slack, own_slack in sorted(losses, reverse=True)[:20]]
                for pin in view_only:
                    print(f"{corner} {mode} {pin}: checked by the view, no hold path flat")
                for pin in flat_only:
                    print(f"{corner} {mode} {pin}: hold path flat, no check in the view")
                if corner not in worst or highest[0] > worst[corner][0]:
                    worst[corner] = (highest[0], mode, highest[1])
                least_view[corner] = min(least_view.get(corner, math.inf), min(entry[2] for entry in compared))

    with open(f"{work}/pins.tsv", "w") as stream:
        stream.write("corner\tmode\tinstance\tpin\tview_slack\tflat_slack\toptimism\tview_startpoint\tflat_worst_load\n")
        for row in pin_rows:
            stream.write("\t".join(row) + "\n")
    with open(f"{work}/results.tsv", "w") as stream:
        stream.write("corner\tmode\tinstance\tpins\tview_only\tflat_only\tworst_optimism\tworst_optimism_pins\t"
                     "worst_pessimism\tworst_pessimism_pin\tview_min_slack\tflat_min_slack\t"
                     "internal_flat_min\tinternal_alone_same_endpoint\tinternal_flat_min_endpoint\t"
                     "internal_worst_loss\tinternal_worst_loss_endpoint\tinternal_endpoints\n")
        for row in result_rows:
            stream.write("\t".join(row) + "\n")
    with open(f"{work}/internal.tsv", "w") as stream:
        stream.write("corner\tmode\tinstance\tendpoint\tflat_slack\talone_slack\tloss\n")
        for row in internal_rows:
            stream.write("\t".join(row) + "\n")

    fields = arguments.margins.split()
    if len(fields) % 2:
        fail(f"margins '{arguments.margins}' are not corner and value pairs")
    margins = {corner: number(value, "--margins") for corner, value in zip(fields[::2], fields[1::2])}

    # The margin shifts every check at the pins, so the least view slack less the margin is what
    # sign-off reports there.
    short = []
    for corner, (optimism, mode, pin) in worst.items():
        if corner not in margins:
            fail(f"the constraints give no margin at {corner}")
        needed = ceiling(optimism, arguments.step)
        given = margins[corner]
        print(f"HOLD_MARGIN {corner} needed {needed:.3f} given {given:.3f}, worst optimism {optimism:.4f} at {pin} "
              f"in {mode}, least view slack {least_view[corner]:.4f} less margin {least_view[corner] - given:.4f}")
        if given < optimism:
            short.append(corner)
    if short:
        fail(f"the constraints' margin is below the view's optimism at {' '.join(short)}")
    print("PASS partition_hold: every corner's margin covers the view's optimism")

main()
