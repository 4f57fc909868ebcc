#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

VIEWS = (("func", "slow"), ("func", "typ"), ("func", "fast"), ("shift", "slow"), ("shift", "fast"))
STAGES = os.environ.get("STAGE_DIR", "build/flow/stages")
NETLIST = os.path.join(STAGES, "9_final.v")
# The view keeps one clock-to-output per edge, from the latest path, so the
# earliest arrival at an output reads up to 15 ps late at the slow corner.
TOLERANCE_NS = 0.020
KEPT = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis", "set_load",
        "set_input_delay", "set_output_delay")


def run(command, environment, log_path):
    with open(log_path, "w") as log:
        status = subprocess.run(command, env=dict(os.environ, **environment), stdout=log,
                                stderr=subprocess.STDOUT).returncode
    text = open(log_path).read()
    errors = [line for line in text.splitlines() if line.startswith(("[ERROR", "Error"))]
    if status != 0 or errors or "PORT DONE" not in text:
        raise RuntimeError(f"{log_path}: session failed ({errors[0] if errors else f'exit {status}'})")
    return text


def read_figures(text, label="PORT"):
    references = {}
    means = {}
    ports = {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["REFERENCE"]:
            references[words[1]] = (float(words[2]), float(words[3]))
        elif words[:1] == ["MEAN"]:
            means[words[1]] = float(words[2])
        elif words[:1] == [label] and len(words) == 7:
            name, direction = words[1], words[2]
            ports[name] = dict(direction=direction, **{key: None if value == "-" else float(value) for key, value in
                                                       zip(("setup", "hold", "late", "early"), words[3:7])})
    return references, means, ports


# TOP NETLIST
# The block as one cell, its ports wired straight to ports of the same names.
def top_netlist(path):
    declarations = []
    for line in open(NETLIST):
        match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
        if match:
            declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
        elif re.match(r"\s*(wire|sg13g2_|RM_IHPSG13_)", line):
            break
    if not declarations:
        raise RuntimeError(f"no ports in {NETLIST}")
    names = [name for _, _, name in declarations]
    with open(path, "w") as netlist:
        netlist.write(f"module ikaite_eq_top ({', '.join(names)});\n")
        for direction, width, name in declarations:
            netlist.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        netlist.write("  ikaite_eq block (" + ", ".join(f".{name}({name})" for name in names) + ");\n")
        netlist.write("endmodule\n")


# TOP CONSTRAINTS
# The flat session's own SDC, with each budget moved from its reference
# register to the clock at the block's pin: an input arrives the register's
# clock arrival later, and an output is required that much later.
def sdc_commands(path):
    return [line.strip() for line in open(path).read().replace("\\\n", " ").splitlines()
            if line.strip() and not line.startswith("#")]


def top_constraints(flat_sdc, references, path):
    budgets = {}
    clocks = {}
    lines = []
    for command in sdc_commands(flat_sdc):
        verb = command.split()[0]
        if verb not in KEPT:
            continue
        if verb == "create_clock":
            name = re.search(r"-name (\S+)", command).group(1)
            clocks.setdefault(name, {})["period"] = float(re.search(r"-period (\S+)", command).group(1))
        elif verb == "set_clock_uncertainty":
            side, value, name = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)", command).groups()
            clocks.setdefault(name, {})[side] = float(value)
        elif verb in ("set_input_delay", "set_output_delay"):
            value = float(command.split()[1])
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", command).group(1)
            side = "max" if " -max" in command else "min"
            reference = re.search(r" -reference_pin \[get_pins \{(\S+)\}\]", command)
            offset = 0.0
            if reference:
                late, early = references[reference.group(1)]
                offset = late if side == "max" else early
                command = command.replace(reference.group(0), "")
            moved = value + offset if verb == "set_input_delay" else value - offset
            command = command.replace(f"{verb} {command.split()[1]}", f"{verb} {moved:.4f}", 1)
            for port in re.findall(r"\[get_ports \{(\S+)\}\]", command):
                budget = budgets.setdefault(port, {"clock": clock})
                budget[side] = moved
        lines.append(command)
    with open(path, "w") as sdc:
        sdc.write("\n".join(lines) + "\n")
    return budgets, clocks


def arcs(port, budget, clock):
    if port["direction"] == "output":
        return port["late"], port["early"]
    setup = None
    hold = None
    if port["setup"] is not None and "max" in budget:
        setup = clock["period"] - clock.get("setup", 0.0) - budget["max"] - port["setup"]
    if port["hold"] is not None and "min" in budget:
        hold = budget["min"] - port["hold"] - clock.get("hold", 0.0)
    return setup, hold


def text(value):
    return "-" if value is None else f"{value:.3f}"


def natural_order(name):
    return re.sub(r"\d+", lambda number: number.group().zfill(4), name)


def compare(mode, corner, flat, top, budgets, clocks):
    failures = []
    worst = 0.0
    for name in sorted(set(flat) | set(top), key=natural_order):
        if name not in flat or name not in top:
            failures.append(f"{mode} {corner} {name}: missing from the {'view' if name in flat else 'flat'} timing")
            continue
        if name in clocks:
            print(f"{mode:5} {corner:4} {name:18} clock")
            continue
        if name not in budgets:
            flat_setup = flat[name]["setup"]
            print(f"{mode:5} {corner:4} {name:18} no port budget in this mode (flat setup slack {text(flat_setup)})")
            continue
        budget = budgets[name]
        clock = clocks[budget["clock"]]
        pairs = {"setup": (flat[name]["setup"], top[name]["setup"]), "hold": (flat[name]["hold"], top[name]["hold"])}
        flat_arcs = arcs(flat[name], budget, clock)
        top_arcs = arcs(top[name], budget, clock)
        labels = ("late", "early") if flat[name]["direction"] == "output" else ("setup arc", "hold arc")
        for label, flat_arc, top_arc in zip(labels, flat_arcs, top_arcs):
            pairs[label] = (flat_arc, top_arc)
        difference = 0.0
        for label, (flat_value, top_value) in pairs.items():
            if (flat_value is None) != (top_value is None):
                failures.append(f"{mode} {corner} {name}: {label} timed only in the "
                                f"{'flat' if top_value is None else 'view'} timing")
            elif flat_value is not None:
                difference = max(difference, abs(flat_value - top_value))
        worst = max(worst, difference)
        verdict = "ok" if difference <= TOLERANCE_NS else "FAIL"
        if verdict == "FAIL":
            failures.append(f"{mode} {corner} {name}: differs by {difference:.3f} ns, over {TOLERANCE_NS:.3f} ns")
        figures = "  ".join(f"{label} {text(flat_value)} {text(top_value)}"
                            for label, (flat_value, top_value) in pairs.items())
        print(f"{mode:5} {corner:4} {name:18} {flat[name]['direction'][:3]:3} {budget['clock']:8} {figures}  "
              f"diff {difference:.3f} of {TOLERANCE_NS:.3f} {verdict}")
    return failures, worst


def check_view(mode, corner, lib_dir, out_dir):
    stem = os.path.join(out_dir, f"{mode}_{corner}")
    lib = os.path.join(lib_dir, f"ikaite_eq_{mode}_{corner}.lib")
    if not os.path.isfile(lib):
        raise RuntimeError(f"{lib} not found")
    flat_text = run(["openroad", "-exit", "-no_init", "-threads", "4", "scripts/handoff/flat_ports.tcl"],
                    {"MODE": mode, "CORNER": corner, "OUT": stem + "_flat"}, stem + "_flat.log")
    references, means, flat = read_figures(flat_text)
    derated = read_figures(flat_text, "DERATED")[2]
    if "DERATED DONE" not in flat_text or set(derated) != set(flat):
        raise RuntimeError(f"{stem}_flat.log: no derated figures")
    budgets, clocks = top_constraints(stem + "_flat.sdc", references, stem + "_top.sdc")
    top_text = run(["sta", "-exit", "-no_init", "-threads", "1", "scripts/handoff/top_ports.tcl"],
                   {"LIB": lib, "TOP": os.path.join(out_dir, "top.v"), "SDC": stem + "_top.sdc"}, stem + "_top.log")
    _, _, top = read_figures(top_text)
    return references, means, flat, derated, top, budgets, clocks


# ON-CHIP VARIATION
# Reported, not judged: the views are nominal, and sign-off's derates take this
# much from the port slacks.
def variation(flat, derated, budgets):
    losses = {"setup": (0.0, ""), "hold": (0.0, "")}
    worst = {"setup": None, "hold": None}
    for name in budgets:
        for side in losses:
            if flat[name][side] is not None and derated[name][side] is not None:
                loss = flat[name][side] - derated[name][side]
                if loss > losses[side][0]:
                    losses[side] = (loss, name)
                if worst[side] is None or derated[name][side] < worst[side]:
                    worst[side] = derated[name][side]
    return losses, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", default="build/handoff/lib")
    parser.add_argument("--out", default="build/handoff/check")
    parser.add_argument("--views", nargs="*", default=[f"{mode}/{corner}" for mode, corner in VIEWS])
    parser.add_argument("--jobs", type=int, default=3)
    options = parser.parse_args()
    for name in ["9_final.odb", "9_final.v"] + [f"9_final_{corner}.spef" for corner in ("slow", "typ", "fast")]:
        if not os.path.isfile(os.path.join(STAGES, name)):
            sys.exit(f"handoff-check: {STAGES}/{name} not found")
    os.makedirs(options.out, exist_ok=True)
    top_netlist(os.path.join(options.out, "top.v"))

    wanted = [tuple(view.split("/")) for view in options.views]
    failures = [f"{mode} {corner}: no view of this corner and mode" for mode, corner in VIEWS
                if (mode, corner) not in wanted]
    with ThreadPoolExecutor(options.jobs) as pool:
        sessions = {view: pool.submit(check_view, *view, options.lib_dir, options.out) for view in wanted}
    summary = []
    for (mode, corner), session in sessions.items():
        try:
            references, means, flat, derated, top, budgets, clocks = session.result()
        except RuntimeError as error:
            failures.append(str(error))
            continue
        for pin, (late, early) in references.items():
            print(f"{mode:5} {corner:4} reference {pin} late {late:.3f} early {early:.3f}")
        for clock, mean in means.items():
            print(f"{mode:5} {corner:4} mean register arrival {clock} {mean:.3f}")
        found, worst = compare(mode, corner, flat, top, budgets, clocks)
        failures += found
        losses, lowest = variation(flat, derated, budgets)
        for side, (loss, name) in losses.items():
            print(f"{mode:5} {corner:4} derated: {side} slack down by up to {loss:.3f} ns ({name}), "
                  f"worst derated port slack {text(lowest[side])} ns")
        summary.append((mode, corner, len(budgets), worst, len(found), losses["setup"][0], losses["hold"][0]))

    print("mode  corner ports_with_budget worst_diff_ns failures ocv_setup_loss_ns ocv_hold_loss_ns")
    for mode, corner, count, worst, found, setup_loss, hold_loss in summary:
        print(f"{mode:5} {corner:6} {count:17} {worst:13.3f} {found:8} {setup_loss:17.3f} {hold_loss:16.3f}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"handoff-check: {len(failures)} failures")
    print(f"handoff-check: {len(summary)} views within tolerance")


main()
