#!/usr/bin/env python3
# Abstract against flat port timing

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

TOP = "dpd"
INPUT_GROUPS = {
    "dclk": "wave_data[*] wave_valid wave_hold",
    "oclk": "adc_data[*] adc_valid",
    "hclk": "hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready hresetn",
}
OUTPUT_GROUPS = {
    "dclk": "dac_data[*] dac_valid",
    "hclk": "hrdata[*] hreadyout hresp",
}
# Lines of the model's constraints that the comparison replaces or cannot read in the wrapper
PORT_BUDGET = re.compile(r"set_input_delay|set_output_delay|at_mean_arrival|/opt/signoff/")
ABSTRACT_KEEP = re.compile(r"^\s*(set_units|create_clock|set_clock_uncertainty|set_case_analysis|set_load|"
                           r"if \{\[info exists ::clock_tree_built|\s*set_propagated_clock|\}|"
                           r"if \{!\[info exists [a-z]+_period\]|set [a-z]+_period )")

failures = 0


def say(text):
    print(f"check_views: {text}", flush=True)


def judge(item, ok, text):
    global failures
    print(f"check_views: {'pass' if ok else 'FAIL'}  {item}  {text}", flush=True)
    failures += not ok


def require(item, path):
    if not Path(path).is_file():
        judge(item, False, f"missing input '{path}'")
        sys.exit(1)


def zero_budgets():
    lines = ["", "# Zero port delays, so that each slack reads as a port arc"]
    for clock, ports in INPUT_GROUPS.items():
        lines.append(f"set_input_delay 0 -clock {clock} [get_ports {{{ports}}}]")
    for clock, ports in OUTPUT_GROUPS.items():
        lines.append(f"set_output_delay 0 -clock {clock} [get_ports {{{ports}}}]")
    return "\n".join(lines) + "\n"


def write_constraints(model_sdc, work):
    """The level keeps every line of the model's constraints but the port budgets; the abstract keeps the
    clocks, their uncertainty, the mode and the loads."""
    text = Path(model_sdc).read_text().splitlines()
    flat = [line for line in text if not PORT_BUDGET.search(line)]
    abstract = [line for line in text if ABSTRACT_KEEP.match(line) and "get_pins" not in line]
    (work / "flat.sdc").write_text("\n".join(flat) + "\n" + zero_budgets())
    (work / "abstract.sdc").write_text("\n".join(abstract) + "\n" + zero_budgets())


def write_wrapper(netlist, work):
    """A module with the level's ports that holds the abstract as one cell."""
    text = Path(netlist).read_text()
    match = re.search(r"^module " + TOP + r" \((.*?)\);\n(.*?)\n(?!\s*(input|output|inout)\b)", text, re.S | re.M)
    if not match:
        judge("wrapper", False, f"no module {TOP} header in {netlist}")
        sys.exit(1)
    ports = [name.strip() for name in match.group(1).split(",")]
    declarations = [line for line in match.group(2).splitlines() if re.match(r"\s*(input|output|inout)\b", line)]
    connections = ",\n    ".join(f".{port}({port})" for port in ports)
    wrapper = (f"module {TOP}_abstract ({', '.join(ports)});\n" + "\n".join(declarations) +
               f"\n {TOP} u_block (\n    {connections});\nendmodule\n")
    (work / "wrapper.v").write_text(wrapper)


def measure(side, corner, libs, netlist, top, spef, sdc, work):
    out = work / f"{side}_{corner}.tsv"
    environment = {"LIBS": " ".join(map(str, libs)), "NETLIST": str(netlist), "TOP": top, "SPEF": str(spef or ""),
                   "SDC": str(sdc), "OUT": str(out), "SIDE": side, "CORNER": corner,
                   "INPUTS": " ".join(INPUT_GROUPS.values()), "OUTPUTS": " ".join(OUTPUT_GROUPS.values())}
    log = work / f"{side}_{corner}.log"
    say(f"{corner}: timing the {side} side, log in {log}")
    command = ["sta", "-no_init", "-no_splash", "-threads", "2", "-exit", str(Path(__file__).with_suffix(".tcl"))]
    with open(log, "w") as writer:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=writer,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0 or not out.is_file():
        judge(f"{side}/{corner}", False, f"the timer stopped (exit {result.returncode}), see {log}")
        return None
    arcs = {}
    for line in out.read_text().splitlines():
        port, check, value, where = line.split("\t")
        arcs[(port, check)] = (float(value), where)
    return arcs


def corner_libs(corner):
    """The corner's libraries, as the flow settings name them."""
    script = f'source {Path(__file__).parent.parent}/flow/settings.tcl; puts [corner_libs {corner}]'
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.split():
        judge(f"libraries/{corner}", False, result.stderr.strip() or "no libraries")
        sys.exit(1)
    return result.stdout.split()


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def optimism(check, difference):
    """How much better the abstract reads the port than the level: a smaller setup, hold or latest
    clock-to-output, or a larger earliest clock-to-output."""
    return difference if check == "clock_to_output_min" else -difference


def compare(corner, abstract, flat, optimistic, pessimistic):
    """Judge every arc, and print a row for each bus and check: the bit of the largest difference."""
    rows = {}
    most_optimistic = most_pessimistic = 0.0
    for key in sorted(set(abstract) | set(flat)):
        port, check = key
        item = f"{corner}/{check}/{port}"
        if key not in abstract:
            judge(item, False, f"flat {flat[key][0]:.1f} ps, no arc in the abstract")
            continue
        if key not in flat:
            judge(item, False, f"abstract {abstract[key][0]:.1f} ps, no path in the level")
            continue
        difference = abstract[key][0] - flat[key][0]
        better = optimism(check, difference)
        most_optimistic = max(most_optimistic, better)
        most_pessimistic = max(most_pessimistic, -better)
        if better > optimistic or -better > pessimistic:
            judge(item, False, f"abstract {abstract[key][0]:.1f} ps, flat {flat[key][0]:.1f} ps, "
                  f"difference {difference:+.1f} ps ({'optimistic' if better > 0 else 'pessimistic'})")
        row = rows.setdefault((bus(port), check), [0, port, difference, abstract[key][0], flat[key][0]])
        row[0] += 1
        if abs(difference) > abs(row[2]):
            row[1:] = [port, difference, abstract[key][0], flat[key][0]]
    say(f"{corner}: {'port':<14} {'check':<20} {'bits':>4}  {'worst bit':<15} {'abstract':>9} {'flat':>9} "
        f"{'diff':>7}")
    for (name, check), (count, port, difference, value, reference) in sorted(rows.items()):
        say(f"{corner}: {name:<14} {check:<20} {count:>4}  {port:<15} {value:9.1f} {reference:9.1f} "
            f"{difference:+7.1f}")
    if not rows:
        judge(f"{corner}/arcs", False, "no arc compared")
        return
    judge(f"{corner}/arcs", most_optimistic <= optimistic and most_pessimistic <= pessimistic,
          f"{sum(row[0] for row in rows.values())} arcs, at most {most_optimistic:.1f} ps optimistic "
          f"(limit {optimistic:g}) and {most_pessimistic:.1f} ps pessimistic (limit {pessimistic:g})")


def bad_lib(source, target, pin, shift):
    """Move the latest clock-to-output tables of one output pin by shift ps."""
    lines = Path(source).read_text().splitlines(keepends=True)
    inside = late = table = False
    changed = 0
    for index, line in enumerate(lines):
        word = line.strip()
        if word.startswith("pin("):
            inside = word == f'pin("{pin}") {{'
        elif inside and word.startswith("timing()"):
            late = True
        elif inside and word.startswith("sdf_cond"):
            late = False
        elif inside and late and re.match(r"cell_(rise|fall)\(", word):
            table = True
            changed += 1
        elif table and word == "}":
            table = False
        elif table:
            lines[index] = re.sub(r"-?[0-9.]+", lambda number: f"{float(number.group()) + shift:.2f}", line)
    if not changed:
        print(f"check_views: no clock-to-output table of {pin} in {source}", file=sys.stderr)
        return 1
    Path(target).write_text("".join(lines))
    print(f"check_views: {changed} clock-to-output tables of {pin} moved by {shift:+g} ps in {target}")
    return 0


def main():
    if sys.argv[1:2] == ["bad_lib"]:
        if len(sys.argv) != 6:
            print("usage: check_views.py bad_lib IN OUT PIN SHIFT_PS", file=sys.stderr)
            return 2
        return bad_lib(sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5]))

    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--work", required=True, help="folder for the constraints, wrapper and logs")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--optimistic", type=float, required=True, help="largest optimistic difference, in ps")
    parser.add_argument("--pessimistic", type=float, required=True, help="largest pessimistic difference, in ps")
    parser.add_argument("--lib", action="append", default=[], help="CORNER=PATH in place of the view's own")
    args = parser.parse_args()

    views = Path(args.views)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    replaced = dict(entry.split("=", 1) for entry in args.lib)
    netlist = views / f"{TOP}.v"
    require("netlist", netlist)
    write_wrapper(netlist, work)

    for corner in args.corners.split():
        lib = Path(replaced.get(corner, views / f"{TOP}_{corner}.lib"))
        spef = views / f"{TOP}_{corner}.spef"
        model_sdc = views / "model" / f"{TOP}_func_{corner}.sdc"
        for item, path in (("abstract", lib), ("parasitics", spef), ("constraints", model_sdc)):
            require(f"{item}/{corner}", path)
        say(f"{corner}: comparing {lib} with the level on {spef.name}")
        write_constraints(model_sdc, work)
        corner_work = work / corner
        corner_work.mkdir(exist_ok=True)
        for name in ("flat.sdc", "abstract.sdc"):
            (corner_work / name).write_text((work / name).read_text())
        flat = measure("flat", corner, corner_libs(corner), netlist, TOP, spef, corner_work / "flat.sdc",
                       corner_work)
        abstract = measure("abstract", corner, [lib], work / "wrapper.v", f"{TOP}_abstract", None,
                           corner_work / "abstract.sdc", corner_work)
        if flat is not None and abstract is not None:
            compare(corner, abstract, flat, args.optimistic, args.pessimistic)

    if failures:
        say(f"{failures} failed")
        return 1
    say("all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
