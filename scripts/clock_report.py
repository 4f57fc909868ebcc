#!/usr/bin/env python3
import os
import subprocess
import sys
from statistics import mean

MAX_SKEW_NS = 0.6
MAX_INSERTION_NS = 2.7
PORT_AIM_NS = 0.25
MACRO_LEAD_NS = 0.3
MAX_SLEW_TYP_PS = 150
MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")


def run_session(database, spef, mode, corner, log_dir):
    environment = dict(os.environ, ODB=database, MODE=mode, CORNER=corner, SPEF=spef)
    log_path = os.path.join(log_dir, f"clock_{mode}_{corner}.log")
    log = open(log_path, "w")
    command = ["openroad", "-exit", "-no_init", "-threads", "1", "scripts/clock_arrivals.tcl"]
    return subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT), log_path


def read_sinks(log_path):
    sinks = []
    finished = False
    for line in open(log_path):
        if line.startswith("SINK "):
            _, tree, kind, port, arrival, slew, name = line.split()
            sinks.append((tree, kind, port == "1", float(arrival), name, float(slew)))
        elif line.startswith("clock_arrivals: done"):
            finished = True
        elif line.startswith(("[ERROR", "Error")):
            raise RuntimeError(f"{log_path}: {line.strip()}")
    if not finished or not sinks:
        raise RuntimeError(f"{log_path}: the session did not finish")
    return sinks


def main():
    # One SPEF times every corner; three (slow, typ, fast) time each corner on its
    # own parasitics, as sign-off does. Without one the wires are estimated.
    if len(sys.argv) not in (2, 3, 5):
        sys.exit("usage: scripts/clock_report.py DATABASE [SPEF | SPEF_SLOW SPEF_TYP SPEF_FAST]")
    database = sys.argv[1]
    spefs = sys.argv[2:]
    spef_of = {corner: (spefs[CORNERS.index(corner)] if len(spefs) == 3 else "".join(spefs)) for corner in CORNERS}
    for path in filter(None, [database] + spefs):
        if not os.path.isfile(path):
            sys.exit(f"clock_report: {path} not found")
    log_dir = os.environ.get("CLOCK_REPORT_LOGS", "build/flow/logs")
    os.makedirs(log_dir, exist_ok=True)

    # Sessions run a few at a time, one thread each, beside any flow run.
    jobs = int(os.environ.get("CLOCK_REPORT_JOBS", "6"))
    pending = [(mode, corner) for mode in MODES for corner in CORNERS]
    sessions = {}
    while pending:
        batch, pending = pending[:jobs], pending[jobs:]
        started = {key: run_session(database, spef_of[key[1]], *key, log_dir) for key in batch}
        for process, _ in started.values():
            process.wait()
        sessions.update(started)

    failures = []
    rows = []
    for (mode, corner), (process, log_path) in sessions.items():
        if process.returncode != 0:
            failures.append(f"{mode} {corner}: openroad exited with {process.returncode}, see {log_path}")
            continue
        try:
            sinks = read_sinks(log_path)
        except RuntimeError as error:
            failures.append(str(error))
            continue
        for tree in ("clk_eq", "clk_fe"):
            tree_sinks = [sink for sink in sinks if sink[0] == tree]
            if not tree_sinks:
                failures.append(f"{mode} {corner} {tree}: no sinks")
                continue
            arrivals = [sink[3] for sink in tree_sinks]
            registers = [sink[3] for sink in tree_sinks if sink[1] == "register"]
            macros = [sink[3] for sink in tree_sinks if sink[1] == "macro"]
            ports = [sink[3] for sink in tree_sinks if sink[2]]
            register_mean = mean(registers)
            skew = max(arrivals) - min(arrivals)
            insertion = max(arrivals)
            port_offset = max((abs(arrival - register_mean) for arrival in ports), default=0.0)
            macro_lead = max((register_mean - arrival for arrival in macros), default=0.0)
            slew = 1000 * max(sink[5] for sink in tree_sinks)
            rows.append((tree, mode, corner, len(tree_sinks), len(macros), len(ports), min(arrivals),
                         register_mean, insertion, skew, port_offset, macro_lead, round(slew)))
            # The requirements bound the functional clocks: skew and insertion are
            # judged in functional mode. In shift mode the trees carry scan_clk
            # through the root muxes, and those rows are reported only.
            if mode == "func" and skew > MAX_SKEW_NS:
                worst = max(tree_sinks, key=lambda sink: abs(sink[3] - register_mean))
                failures.append(f"{tree} {mode} {corner}: skew {skew:.3f} ns over {MAX_SKEW_NS} ns "
                                f"(furthest from the mean: {worst[4]} at {worst[3]:.3f} ns)")
            if mode == "func" and insertion > MAX_INSERTION_NS:
                failures.append(f"{tree} {mode} {corner}: insertion {insertion:.3f} ns over {MAX_INSERTION_NS} ns")
            if corner == "typ" and slew > MAX_SLEW_TYP_PS:
                failures.append(f"{tree} {mode} typ: clock-pin slew {slew:.0f} ps over {MAX_SLEW_TYP_PS} ps")

    header = ("clock", "mode", "corner", "sinks", "macros", "port regs", "min ns", "reg mean ns",
              "insertion ns", "skew ns", "port offset ns", "macro lead ns", "max slew ps")
    print(" | ".join(header))
    for row in sorted(rows):
        print(" | ".join(f"{value:.3f}" if isinstance(value, float) else str(value) for value in row))
    print(f"port offset is the largest distance of a port register from the register mean (aim {PORT_AIM_NS} ns); "
          f"macro lead is how far the earliest SRAM clock pin leads that mean (at most {MACRO_LEAD_NS} ns); "
          f"max slew is the slowest clock-pin transition (at most {MAX_SLEW_TYP_PS} ps at typ); "
          f"skew (at most {MAX_SKEW_NS} ns) and insertion (at most {MAX_INSERTION_NS} ns) are judged in func mode, "
          f"shift rows are reported only")
    print("parasitics: " + (", ".join(f"{corner} {spef_of[corner]}" for corner in CORNERS) if spefs
                            else "estimated from placement"))

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"clock_report: {len(failures)} failures")
    print("clock_report: skew and insertion within limits at every corner in func mode, slew at typ in both modes")


main()
