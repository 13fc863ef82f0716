import argparse
import concurrent.futures
import itertools
import json
import os
import re
import signal
import subprocess
import sys
import threading
import time

ROW = re.compile(r"(\d+) ([01xzXZ]+)")
END = re.compile(r"end (\d+)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:signed\s*)?(\[[^\]]+\])?\s*(\w+)\s*[,)]?\s*(//.*)?$")
LOCALPARAM = re.compile(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;")
REPORTED_CYCLE = re.compile(r"^(?:NOTE|ERROR) cycle (\d+)")


class CheckError(Exception):
    pass


# TOP PORTS
def top_ports(design):
    """Names and widths of the top's ports, as its RTL declares them."""
    constants = {}
    header = None
    for path in design["files"]:
        with open(path) as source:
            text = source.read()
        constants.update({name: int(value) for name, value in LOCALPARAM.findall(text)})
        match = re.search(r"^module\s+%s\b.*?^\);" % re.escape(design["top"]), text, re.S | re.M)
        if match:
            header = match.group(0)
    if header is None:
        raise CheckError("no module %s in the RTL files" % design["top"])

    ports = {}
    for line in header.splitlines():
        match = PORT.match(line)
        if not match:
            if re.match(r"^\s*(input|output|inout)\b", line):
                raise CheckError("unparsed port line: %s" % line.strip())
            continue
        width = 1
        if match.group(2):
            bounds = match.group(2)[1:-1].split(":")
            try:
                high, low = (eval(bound, {"__builtins__": {}}, constants) for bound in bounds)
            except Exception:
                raise CheckError("unparsed width %s of %s" % (match.group(2), match.group(3)))
            width = abs(high - low) + 1
        ports[match.group(3)] = width
    if not ports:
        raise CheckError("no ports in module %s" % design["top"])
    return ports


# TESTBENCH VERDICT
def bench_problems(log_path, status):
    """Why a run's log is not a clean pass, and the last cycle the testbench reported."""
    problems = []
    if status is None:
        problems.append("the simulation timed out")
    elif status != 0:
        problems.append("the simulator exited with %d" % status)
    try:
        with open(log_path) as log:
            lines = [line.rstrip("\n") for line in log]
    except OSError:
        return problems + ["no log %s" % log_path], 0
    printed = [line for line in lines if line.strip()]
    if not printed or printed[-1] != "BENCH PASS":
        problems.append("the testbench did not reach BENCH PASS (last line: %s)" % (printed[-1] if printed else "none"))
    elif any(line.startswith("BENCH FAIL") for line in printed):
        problems.append("the testbench printed BENCH FAIL")
    reported = [int(match.group(1)) for match in map(REPORTED_CYCLE.match, lines) if match]
    return problems, max(reported, default=0)


# RECORDS
def read_header(record, path, ports):
    line = record.readline().rstrip("\n")
    if not line.startswith("ports "):
        raise CheckError("%s has no header line" % path)
    fields = []
    for word in line.split()[1:]:
        name, _, width = word.partition(":")
        if not width.isdigit():
            raise CheckError("unparsed header field %s in %s" % (word, path))
        fields.append((name, int(width)))
    if dict(fields) != ports or len(fields) != len(ports):
        missing = " ".join(sorted(set(ports) - set(dict(fields)))) or "none"
        extra = " ".join(sorted(set(dict(fields)) - set(ports))) or "none"
        raise CheckError("the header of %s does not match the top's ports (missing: %s, extra: %s)" % (path, missing, extra))
    if fields[0] != ("clk", 1):
        raise CheckError("the rows of %s do not start with clk" % path)
    return line, fields


def parse_line(line, path, number, total_width):
    """A row as (cycle, bits), the closing line as (cycles, None)."""
    line = line.rstrip("\n")
    match = ROW.fullmatch(line)
    if match and len(match.group(2)) == total_width:
        return int(match.group(1)), match.group(2)
    match = END.fullmatch(line)
    if match:
        return int(match.group(1)), None
    raise CheckError("unparsed line %d of %s: %.60s" % (number, path, line))


def check_order(row, previous, path, number):
    """Rows alternate between the clk rising edge, which starts a cycle, and the falling edge."""
    cycle, bits = row
    if bits is None:
        if cycle != previous[0]:
            raise CheckError("%s closes with %d cycles after a row of cycle %d" % (path, cycle, previous[0]))
        return
    rising = bits[0] == "1"
    expected = previous[0] + 1 if rising else previous[0]
    if cycle != expected or rising == (previous[1][0] == "1"):
        raise CheckError("line %d of %s is out of order (cycle %d after %d)" % (number, path, cycle, previous[0]))


def cycles_to_end(record, path, number, total_width, previous):
    """Reads one record on to its closing line, returning its cycle count or None when it has none."""
    for number, line in enumerate(record, number + 1):
        row = parse_line(line, path, number, total_width)
        check_order(row, previous, path, number)
        if row[1] is None:
            return row[0]
        previous = row
    return None


def describe(rows, fields, labels, known_only):
    """The ports at which two rows differ, or None. Known-only takes just ports with no x or z bit."""
    differing = []
    start = 0
    for name, width in fields:
        values = [row[1][start:start + width] for row in rows]
        start += width
        known = all(re.fullmatch("[01]+", value) for value in values)
        if values[0] == values[1] or (known_only and not known):
            continue
        if known and width > 1:
            values = ["%0*x" % ((width + 3) // 4, int(value, 2)) for value in values]
        differing.append("%s (%s %s, %s %s)" % (name, labels[0], values[0], labels[1], values[1]))
    if not differing:
        return None
    more = " and %d more ports" % (len(differing) - 3) if len(differing) > 3 else ""
    edge = "rising" if rows[0][1][0] == "1" else "falling"
    return "cycle %d on the clk %s edge at %s%s" % (rows[0][0], edge, ", ".join(differing[:3]), more)


def compare_records(paths, labels, ports):
    """Compares two records line by line and returns the problems found and each record's cycle count."""
    problems = []
    records = [open(path) for path in paths]
    try:
        headers = [read_header(record, path, side_ports) for record, path, side_ports in zip(records, paths, ports)]
        if headers[0][0] != headers[1][0]:
            raise CheckError("the two records name different ports")
        fields = headers[0][1]
        total_width = sum(width for _, width in fields)
        previous = [(0, "0"), (0, "0")]
        rows = [None, None]
        number = 1
        first = None
        known = None
        for number, pair in enumerate(itertools.zip_longest(*records), 2):
            rows = [None, None]
            for side in (0, 1):
                if pair[side] is not None:
                    rows[side] = parse_line(pair[side], paths[side], number, total_width)
                    check_order(rows[side], previous[side], paths[side], number)
            if None in rows or rows[0][1] is None or rows[1][1] is None:
                break
            previous = rows
            if rows[0] == rows[1]:
                continue

            # After the first difference the scan goes on to the first one in 0 and 1 values, since a
            # difference in x alone can hide a real one behind it.
            if first is None:
                first = describe(rows, fields, labels, False)
            known = describe(rows, fields, labels, True)
            if known:
                break

        # CLOSING LINES
        ends = [None, None]
        for side in (0, 1):
            row = rows[side]
            if row is not None and row[1] is None:
                ends[side] = row[0]
            elif row is not None:
                ends[side] = cycles_to_end(records[side], paths[side], number, total_width, row)
    finally:
        for record in records:
            record.close()

    if first:
        problems.append("first differs at %s" % first)
        if known is None:
            problems.append("the records differ in x or z values alone")
        elif known != first:
            problems.append("first differs in 0 and 1 values at %s" % known)
    for side in (0, 1):
        if ends[side] is None:
            problems.append("the record of %s has no closing line" % labels[side])
        elif ends[side] == 0:
            problems.append("the record of %s is empty" % labels[side])
    if None not in ends and ends[0] != ends[1]:
        problems.append("the records differ in length (%s %d cycles, %s %d cycles)" % (labels[0], ends[0], labels[1], ends[1]))
    return problems, ends


# RUNS
def run_name(plusargs):
    words = [word.lstrip("+") for word in plusargs.split() if not word.startswith("+case_dir=")]
    return ",".join(words)


def write_file_list(path, models, design, bench, recorder):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as files:
        files.write("\n".join(models + design["files"] + bench["bench"]["files"] + [recorder]) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--reference", required=True, help="design.json of the reference RTL")
    parser.add_argument("--candidate", required=True, help="design.json of the candidate RTL")
    parser.add_argument("--bench", required=True, help="design.json whose testbench, runs and clocks are used")
    parser.add_argument("--labels", nargs=2, default=["reference", "candidate"])
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--recorder", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one simulation")
    parser.add_argument("--run", action="append", help="only the run of this name")
    parser.add_argument("--keep", action="store_true", help="keep the records of equal runs")
    args = parser.parse_args()
    start = time.time()

    designs = []
    for path in (args.reference, args.candidate, args.bench):
        with open(path) as source:
            designs.append(json.load(source))
    reference, candidate, bench = designs

    # The testbench toggles pclk at every clk rising edge, so it can only run clocks of which pclk
    # is twice clk.
    clocks = {clock["port"]: float(clock["period_ns"]) for clock in bench["clocks"]}
    period = bench["clocks"][0]["period_ns"]
    if abs(clocks.get("pclk", 0) - 2 * clocks.get("clk", 0)) > 1e-6:
        print("FAIL %s: pclk is not twice clk in %s: %s" % (args.name, args.bench, clocks))
        return 1
    try:
        ports = [top_ports(reference), top_ports(candidate)]
    except (CheckError, OSError) as error:
        print("FAIL %s: %s" % (args.name, error))
        return 1
    if ports[0] != ports[1]:
        print("FAIL %s: the two tops have different ports" % args.name)
        return 1

    runs = [(run_name(plusargs), plusargs.split()) for plusargs in bench["bench"]["plusargs"]]
    if args.run:
        unknown = set(args.run) - {name for name, _ in runs}
        if unknown:
            print("FAIL %s: no run named %s" % (args.name, " ".join(sorted(unknown))))
            return 1
        runs = [run for run in runs if run[0] in args.run]
    if not runs:
        print("FAIL %s: no runs" % args.name)
        return 1

    sides = ("reference", "candidate")
    for side, design in zip(sides, (reference, candidate)):
        write_file_list(os.path.join(args.out, "%s.f" % side), args.models, design, bench, args.recorder)

    # SIMULATIONS
    # The comparison of a run takes the slot of its second simulation, so that no more than the
    # given number of processes are busy at any time.
    lock = threading.Lock()
    running = set()
    finished = {}
    results = {}
    environment = dict(os.environ, THREADS="1")

    def simulate(name, plusargs, side):
        folder = os.path.join(args.out, name, side)
        os.makedirs(folder, exist_ok=True)
        record = os.path.join(folder, "record.txt")
        log = os.path.join(folder, "sim.log")
        for path in (record, log):
            if os.path.exists(path):
                os.remove(path)
        command = [args.simulate, bench["bench"]["top"], os.path.join(args.out, "%s.f" % side), log] + plusargs \
            + ["+period_ns=%s" % period, "+port_record=%s" % record]
        # A simulation that overruns is ended with its whole process group, since the simulator
        # runs under the wrapper script.
        began = time.time()
        process = subprocess.Popen(command, env=environment, start_new_session=True)
        with lock:
            running.add(process)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
        with lock:
            running.discard(process)
            finished.setdefault(name, {})[side] = (status, record, log, time.time() - began)
            both = len(finished[name]) == 2
        if both:
            results[name] = judge(name)

    def judge(name):
        problems = []
        reported = 0
        for side, label in zip(sides, args.labels):
            status, _, log, _ = finished[name][side]
            side_problems, side_reported = bench_problems(log, status)
            problems += ["%s: %s" % (label, problem) for problem in side_problems]
            reported = max(reported, side_reported)
        paths = [finished[name][side][1] for side in sides]
        ends = [None, None]
        if all(os.path.exists(path) for path in paths):
            try:
                record_problems, ends = compare_records(paths, args.labels, ports)
                problems = record_problems + problems
            except (CheckError, OSError) as error:
                problems.insert(0, str(error))
        else:
            problems.insert(0, "no record from %s" % " or ".join(
                label for path, label in zip(paths, args.labels) if not os.path.exists(path)))
        for end, label in zip(ends, args.labels):
            if end is not None and end < reported:
                problems.append("the record of %s ends at cycle %d, before the testbench's cycle %d" % (label, end, reported))
        if not problems and not args.keep:
            for path in paths:
                os.remove(path)
        seconds = [finished[name][side][3] for side in sides]
        return problems, ends[0] or 0, seconds

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(simulate, name, plusargs, side) for name, plusargs in runs for side in sides]
        try:
            for future in futures:
                future.result()
        except BaseException:
            pool.shutdown(cancel_futures=True)
            with lock:
                for process in running:
                    os.killpg(process.pid, signal.SIGKILL)
            raise

    # SUMMARY
    equal = 0
    cycles = 0
    with open(os.path.join(args.out, "results.txt"), "w") as table:
        table.write("Simulation seconds of %s and of %s\n\n" % tuple(args.labels))
        table.write("%-48s %9s %8s %8s  %s\n" % ("run", "cycles", "first", "second", "verdict"))
        for name, _ in runs:
            problems, run_cycles, seconds = results[name]
            cycles += run_cycles
            if problems:
                for problem in problems:
                    print("FAIL %s: %s" % (name, problem))
            else:
                equal += 1
                print("PASS %s: equal at every port at every clk edge, %d cycles" % (name, run_cycles))
            table.write("%-48s %9d %8.1f %8.1f  %s\n" % (name, run_cycles, seconds[0], seconds[1],
                                                          problems[0] if problems else "equal"))
    verdict = "PASS" if equal == len(runs) else "FAIL"
    print("%s %s: %d of %d runs equal at every port, %d cycles, %.0f s" % (
        verdict, args.name, equal, len(runs), cycles, time.time() - start))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
