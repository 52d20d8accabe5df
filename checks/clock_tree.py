#!/usr/bin/env python3
import argparse
import math
import sys

COUNTS = ["registers", "unclocked_registers", "clock_buffers", "clock_inverters", "register_clock_gates",
          "macro_clock_gates", "port_registers", "port_registers_capture", "port_registers_launch",
          "macro_clock_pins", "lead_registers", "sram_driver_registers"]
TIMES = [f"insertion_{corner}_{side}_{end}_ps" for corner in ("ss", "ff") for side in ("early", "late")
         for end in ("min", "max")]
TIMES += ["skew_ss_late_ps", "skew_apart_ss_late_ps", "port_spread_ss_late_ps", "lead_ss_late_max_ps"]
TIMES += [f"port_mean_{corner}_{side}_ps" for corner in ("ss", "ff") for side in ("early", "late")]
NAMES = ["wires", "skew_earliest_register", "skew_latest_register", "skew_apart_earliest_register",
         "skew_apart_latest_register", "port_earliest_register", "port_latest_register"]
HOLD_COUNTS = ["hold_buffers", "hold_buffers_eco", "hold_buffers_without_eco"]


def number(text, kind):
    try:
        value = kind(text)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


def read_report(path, faults):
    figures, macros = {}, []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        faults.append(f"cannot read {path}: {error.strerror}")
        return figures, macros
    seen = set()
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "macro":
            # pin, clock arrival, driving registers, their earliest arrival and the lead, or - - without registers
            values = []
            if len(words) == 6:
                values = [number(words[2], float), number(words[3], int)]
                values += [None, None] if words[4:] == ["-", "-"] and values[1] == 0 else \
                    [number(word, float) for word in words[4:]]
            if len(values) != 4 or None in values[:2] or (values[1] != 0 and None in values):
                faults.append(f"unreadable macro line: {line.strip()}")
                continue
            macros.append((words[1], *values))
            continue
        if len(words) != 2 or words[0] in seen:
            faults.append(f"unreadable line: {line.strip()}")
            continue
        seen.add(words[0])
        figures[words[0]] = words[1]

    # every figure must be there and be a plain number, or the check cannot judge the tree
    for key in COUNTS + TIMES + NAMES:
        if key not in figures:
            faults.append(f"{key} missing from {path}")
        elif key in COUNTS:
            value = number(figures[key], int)
            if value is None or value < 0:
                faults.append(f"{key} is not a count: {figures[key]}")
            figures[key] = value
        elif key in TIMES:
            value = number(figures[key], float)
            if value is None:
                faults.append(f"{key} is not a time: {figures[key]}")
            figures[key] = value
    return figures, macros


def read_hold_table(path, faults):
    """Counts of flow/hold_buffers.py: stage and place lines, then the totals."""
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        faults.append(f"cannot read {path}: {error.strerror}")
        return figures
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "stage" and len(words) == 8 and words[2::2] == ["added", "removed", "standing"] \
                and all(number(word, int) is not None for word in words[3::2]):
            continue
        if words[0] == "place" and len(words) == 3 and number(words[2], int) is not None:
            continue
        if len(words) == 2 and words[0] in HOLD_COUNTS and words[0] not in figures \
                and number(words[1], int) is not None and number(words[1], int) >= 0:
            figures[words[0]] = number(words[1], int)
            continue
        faults.append(f"unreadable line in {path}: {line.strip()}")
    for key in HOLD_COUNTS:
        if key not in figures:
            faults.append(f"{key} missing from {path}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="table of flow/clock_report.tcl")
    parser.add_argument("--hold-table", required=True, help="table of flow/hold_buffers.py")
    parser.add_argument("--skew-limit-ps", type=float, required=True, help="skew over all registers")
    parser.add_argument("--skew-apart-limit-ps", type=float, required=True,
                        help="skew over the registers apart from the sram drivers, judged where lead leaves clock "
                             "some registers late on purpose")
    parser.add_argument("--port-spread-limit-ps", type=float, required=True)
    parser.add_argument("--hold-buffer-limit", type=int, required=True,
                        help="hold buffers put in before the eco stage")
    args = parser.parse_args()

    faults = []
    figures, macros = read_report(args.report, faults)
    holds = read_hold_table(args.hold_table, faults)
    if faults:
        for fault in faults:
            print(f"fault: {fault}")
        print("clock tree: FAIL")
        return 1

    for key in COUNTS + TIMES:
        print(f"{key:<28}{figures[key]}")

    if figures["registers"] == 0:
        faults.append("the clock reaches no register")
    if figures["port_registers"] == 0:
        faults.append("no register on a port path")

    for key in HOLD_COUNTS:
        print(f"{key:<28}{holds[key]}")

    print(f"{figures['lead_registers']} registers clocked late on purpose from lead leaves, "
          f"latest {figures['lead_ss_late_max_ps']:.1f} ps")
    skew = figures["skew_ss_late_ps"]
    print(f"skew over all registers {skew:.1f} ps, limit {args.skew_limit_ps:g} ps")
    if skew > args.skew_limit_ps:
        faults.append(f"skew over all registers {skew:.1f} ps exceeds {args.skew_limit_ps:g} ps "
                      f"({figures['skew_earliest_register']} to {figures['skew_latest_register']})")

    apart = figures["skew_apart_ss_late_ps"]
    print(f"skew over the registers apart from {figures['sram_driver_registers']} sram drivers {apart:.1f} ps, "
          f"limit {args.skew_apart_limit_ps:g} ps where lead leaves stand")
    if figures["lead_registers"] > 0 and apart > args.skew_apart_limit_ps:
        faults.append(f"skew apart from the sram drivers {apart:.1f} ps exceeds {args.skew_apart_limit_ps:g} ps "
                      f"({figures['skew_apart_earliest_register']} to {figures['skew_apart_latest_register']})")

    held = holds["hold_buffers_without_eco"]
    print(f"hold buffers {holds['hold_buffers']}, {holds['hold_buffers_eco']} of them from the eco stage; "
          f"{held} before it, limit {args.hold_buffer_limit}")
    if held > args.hold_buffer_limit:
        faults.append(f"{held} hold buffers before the eco stage exceed {args.hold_buffer_limit}")

    spread = figures["port_spread_ss_late_ps"]
    print(f"spread over {figures['port_registers']} port registers {spread:.1f} ps, "
          f"limit {args.port_spread_limit_ps:g} ps")
    if spread > args.port_spread_limit_ps:
        faults.append(f"spread over the port registers {spread:.1f} ps exceeds {args.port_spread_limit_ps:g} ps "
                      f"({figures['port_earliest_register']} to {figures['port_latest_register']})")

    print(f"{'macro clock pin':<34}{'clock_ps':>9}{'registers':>10}{'register_ps':>12}{'lead_ps':>9}")
    for pin, clock, drivers, earliest, lead in macros:
        if drivers == 0:
            print(f"{pin:<34}{clock:>9.1f}{drivers:>10}{'-':>12}{'-':>9}")
            faults.append(f"{pin} checks no input driven by a register")
            continue
        print(f"{pin:<34}{clock:>9.1f}{drivers:>10}{earliest:>12.1f}{lead:>9.1f}")
    leads = [row[4] for row in macros if row[2] > 0]
    if not macros or len(macros) != figures["macro_clock_pins"]:
        faults.append(f"{len(macros)} macro lines for {figures['macro_clock_pins']} macro clock pins")
    elif leads:
        print(f"macro lead {min(leads):.1f} ps at least (the hold repair meets what it leaves)")

    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print("clock tree: FAIL")
        return 1
    print("clock tree: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
