#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(r"^(clk|pclk)\s+([-+]?\d+\.\d+)\s+(\S+)$")


def read_latencies(path):
    registers = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            match = LINE.match(line.strip())
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            registers[match.group(3)] = (match.group(1), float(match.group(2)))
    if not registers:
        raise ValueError(f"{path}: no port register")
    return registers


def parse_allow(text):
    corner, bound, names = text.split(":", 2)
    if names.startswith("@"):
        with open(names[1:]) as lines:
            listed = [line.strip() for line in lines if line.strip()]
        if not listed:
            raise ValueError(f"{names[1:]}: no register listed")
        return corner, float(bound), listed
    return corner, float(bound), names.split(",")


def plant(kind, latencies, allowed, window):
    corner = next(iter(allowed), sorted(latencies)[0])
    registers = latencies[corner]
    listed = allowed.get(corner, (0.0, []))[1]
    if kind == "one_more_outside":
        name = next(name for name in sorted(registers) if name not in listed)
        clock, _ = registers[name]
        registers[name] = (clock, window + 0.02)
    elif kind == "beyond_bound":
        corner = next(iter(allowed))
        bound, names = allowed[corner]
        clock, _ = latencies[corner][names[0]]
        latencies[corner][names[0]] = (clock, bound + 0.005)
    elif kind == "listed_inside":
        corner = next(iter(allowed))
        bound, names = allowed[corner]
        clock, _ = latencies[corner][names[0]]
        latencies[corner][names[0]] = (clock, 0.0)
    else:
        raise ValueError(f"unknown fault {kind}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--window", type=float, required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--row", help="pending row that lists the registers outside the window")
    parser.add_argument("--allow", action="append", default=[], help="CORNER:BOUND:NAME,NAME,... or CORNER:BOUND:@FILE")
    parser.add_argument("--plant", help="fault planted in the latencies read, to see the check fail")
    parser.add_argument("corners", nargs="+", help="CORNER=FILE as written by scripts/port_clocks.tcl")
    args = parser.parse_args()

    failures = []
    latencies = {}
    try:
        for item in args.corners:
            corner, path = item.split("=", 1)
            latencies[corner] = read_latencies(path)
        allowed = {}
        for text in args.allow:
            corner, bound, names = parse_allow(text)
            allowed[corner] = (bound, names)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    # PENDING ROW
    rows = {}
    with open(args.pending) as lines:
        for line in lines:
            if line.strip():
                name, _, reason = line.strip().partition(" ")
                rows[name] = reason.strip()
    if allowed and not args.row:
        failures.append("registers are let outside the window without a pending row")
    if args.row:
        if args.row not in rows:
            failures.append(f"signoff/pending has no row {args.row}")
        elif not allowed:
            failures.append(f"row {args.row} is pending, but no register is listed outside the window")
        else:
            for corner, (bound, names) in allowed.items():
                figure = f"{bound:.3f} ns"
                if figure not in rows[args.row]:
                    failures.append(f"row {args.row} does not give the bound {figure} at {corner}")
    for corner, (bound, names) in allowed.items():
        if corner not in latencies:
            failures.append(f"no latencies read at {corner}, where registers are let outside the window")
            continue
        for name in names:
            if name not in latencies[corner]:
                failures.append(f"{corner}: listed register {name} is not a port register")

    if args.plant:
        plant(args.plant, latencies, allowed, args.window)

    # WINDOW
    for corner, registers in latencies.items():
        bound, names = allowed.get(corner, (args.window, []))
        outside = {name for name, (_, offset) in registers.items() if abs(offset) > args.window}
        for name in sorted(outside - set(names)):
            clock, offset = registers[name]
            failures.append(f"{corner}: {name} ({clock}) lies {offset:+.3f} ns from the mean, outside {args.window} ns and not listed")
        for name in names:
            if name in registers and name not in outside:
                failures.append(f"{corner}: listed register {name} lies {registers[name][1]:+.3f} ns from the mean, inside the window")
            elif name in registers and round(abs(registers[name][1]), 3) > bound:
                failures.append(f"{corner}: listed register {name} lies {registers[name][1]:+.3f} ns from the mean, beyond the listed {bound:.3f} ns")
        offsets = [offset for _, offset in registers.values()]
        print(f"{corner}: {len(registers)} port registers from {min(offsets):+.3f} to {max(offsets):+.3f} ns, "
              f"{len(outside)} outside {args.window} ns")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    listed = len({name for _, names in allowed.values() for name in names})
    print(f"PASS every port register within {args.window} ns of the mean arrival"
          + (f", but the {listed} that row {args.row} lists" if listed else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
