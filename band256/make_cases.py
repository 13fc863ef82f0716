#!/usr/bin/env python3
import argparse
import importlib
import sys
from pathlib import Path

# The reference model and its case builder are imported from the folder given on the command line,
# so that the cases follow the band depth of the model that the folder holds.
ctm = None
base = None


# SCAN
# Each visit moves the encoder to its row and streams one beam there. A beam's wall follows its
# number and row, so that readings differ from cell to cell.
def visit(case, trigger, state, row, number, label, base_wall=200.0):
    if row != state["row"]:
        case.encoder(signed_move(row - state["row"]))
        state["row"] = row
    echoes = case.standard_echoes(trigger, base.wall(number, row % 97, base=base_wall))
    case.beam(number, case.ascan(trigger, echoes), gap=100, label=label)


def signed_move(counts):
    counts &= 0xFFFF
    return counts - 0x10000 if counts >= 0x8000 else counts


def streamed(model):
    return [o[2] for o in sorted(model.outputs, key=lambda o: o[0]) if o[1] == "row"]


def cell(model, row, number):
    return {o[2]: o[3] for o in model.outputs if o[1] == "row"}[row][number]


def reading(model, case, label):
    return base.only_beam(model, case, label).analysis.thickness


def state_of(model, case, label):
    return base.only_beam(model, case, label).state


def rows_from(first, count):
    return [(first + i) & 0xFFFF for i in range(count)]


# CASES

def case_band_edge(lanes):
    top = ctm.GRID_ROWS
    case = base.Case("band_edge", [
        f"The band opens at row 40. Results at tail + {top - 1} are written, a result at tail + {top}",
        f"waits for one retirement and one at tail + {top + 1} for two. Results for the rows just",
        "retired are low drops, and one for the new tail is written.",
    ], lanes, seed=31)
    trigger = base.workload_trigger(case)
    case.setup()
    state = {"row": 0}
    plan = [
        (40, 5, "open"),
        (40 + top - 1, 6, "tail + 255"),
        (40 + top, 7, "tail + 256"),
        (40, 8, "retired tail"),
        (41, 9, "new tail"),
        (41 + top + 1, 10, "tail + 257"),
        (42, 11, "second retired"),
        (41, 12, "first retired"),
        (43, 13, "last tail"),
    ]
    for row, number, label in plan:
        visit(case, trigger, state, row, number, label)
    case.flush()
    case.end()

    last = 41 + top + 1
    case.check(f"rows 40 to {last} stream in order once each", lambda m: streamed(m) == list(range(40, last + 1)))
    case.check("tail + 255 written without a retirement",
               lambda m: state_of(m, case, "tail + 255") == "written"
               and cell(m, 40 + top - 1, 6) == reading(m, case, "tail + 255"))
    case.check("tail + 256 and tail + 257 written after their retirements",
               lambda m: [cell(m, row, number) for row, number in ((40 + top, 7), (last, 10))]
               == [reading(m, case, label) for label in ("tail + 256", "tail + 257")])
    case.check("results for retired rows dropped low", lambda m: [state_of(m, case, label) for label in (
        "retired tail", "second retired", "first retired")] == ["low_drop"] * 3
        and base.registers(m)[ctm.LOW_DROPS] == 3 and base.registers(m)[ctm.HIGH_DROPS] == 0)
    case.check("the new tail and the last tail written",
               lambda m: (cell(m, 41, 9), cell(m, 43, 13)) == (reading(m, case, "new tail"), reading(m, case, "last tail")))
    case.check("row 40 keeps the first reading alone", lambda m: cell(m, 40, 5) == reading(m, case, "open")
               and cell(m, 40, 8) == ctm.EMPTY_CELL)
    case.check("ID reads version 4", lambda m: base.registers(m)[ctm.ID] >> 8 == 0x5643_04)
    return case


def case_reverse(lanes):
    top = ctm.GRID_ROWS
    case = base.Case("reverse", [
        "The band opens at row 1000 and the scan backs up from row 1100 to row 950, below the tail.",
        f"At row {1000 + top - 1} the band is full, and a reverse of {top - 1} rows to row 1000 is written.",
        f"At row {1000 + top} row 1000 retires: a reverse of {top} rows is a low drop and one of",
        f"{top - 1} rows is written. Rows 1001 and 1129 take beam 27, 128 rows apart.",
    ], lanes, seed=32)
    trigger = base.workload_trigger(case)
    case.setup()
    state = {"row": 0}
    head = 1000 + top
    plan = [
        (1000, 20, "open"),
        (1100, 21, "climb"),
        (950, 22, "after the open"),
        (1000 + top - 1, 23, "full band"),
        (1000, 24, f"back {top - 1} on a full band"),
        (head, 25, "head"),
        (head - top, 26, f"back {top}"),
        (head - top + 1, 27, f"back {top - 1}"),
        (head - top - 1, 28, f"back {top + 1}"),
        (1129, 27, "128 rows up"),
    ]
    for row, number, label in plan:
        visit(case, trigger, state, row, number, label)
    case.flush()
    case.end()

    case.check(f"rows 1000 to {head} stream in order once each", lambda m: streamed(m) == list(range(1000, head + 1)))
    case.check("a reverse below the first row of a new band dropped low",
               lambda m: state_of(m, case, "after the open") == "low_drop")
    case.check(f"reverses of {top - 1} rows written", lambda m: [
        state_of(m, case, label) for label in (f"back {top - 1} on a full band", f"back {top - 1}")] == ["written"] * 2
        and (cell(m, 1000, 24), cell(m, 1001, 27))
        == (reading(m, case, f"back {top - 1} on a full band"), reading(m, case, f"back {top - 1}")))
    case.check(f"reverses of {top} and {top + 1} rows dropped low",
               lambda m: [state_of(m, case, label) for label in (f"back {top}", f"back {top + 1}")] == ["low_drop"] * 2
               and cell(m, 1000, 26) == ctm.EMPTY_CELL and base.registers(m)[ctm.LOW_DROPS] == 3)
    case.check("rows 1001 and 1129 keep their own readings in beam 27",
               lambda m: (cell(m, 1001, 27), cell(m, 1129, 27))
               == (reading(m, case, f"back {top - 1}"), reading(m, case, "128 rows up"))
               and cell(m, 1001, 27) != cell(m, 1129, 27))
    return case


def case_wrap(lanes):
    top = ctm.GRID_ROWS
    first = (-127) & 0xFFFF
    last = (first + top - 1) & 0xFFFF
    case = base.Case("wrap", [
        f"The band opens at row {first:#06x}, 127 counts below 0, and fills to row {last:#06x} across the",
        "wrap, a full band. Rows 0xFFFF and 0 take the same beam. A result one row above the band",
        f"retires row {first:#06x} and takes its slot, a result for that row is then a low drop, and one",
        f"for row {first + 1:#06x} is written.",
    ], lanes, seed=33)
    trigger = base.workload_trigger(case)
    case.setup()
    state = {"row": 0}
    above = (last + 1) & 0xFFFF
    plan = [
        (first, 30, "open"),
        (0xFFFF, 31, "row 0xffff"),
        (0x0000, 31, "row 0"),
        (last, 32, "tail + 255"),
        (first, 33, "tail"),
        (above, 30, "above"),
        (first, 34, "retired"),
        ((first + 1) & 0xFFFF, 35, "new tail"),
    ]
    # The beam above the band is given the thicker wall, so that a value left in its slot would
    # show as the minimum.
    for row, number, label in plan:
        visit(case, trigger, state, row, number, label, base_wall=215.0 if label == "above" else 196.0)
    case.flush()
    case.end()

    case.check(f"rows {first:#06x} to {above:#06x} stream in order once each",
               lambda m: streamed(m) == rows_from(first, top + 1))
    case.check("rows 0xffff and 0 keep their own readings",
               lambda m: (cell(m, 0xFFFF, 31), cell(m, 0, 31)) == (reading(m, case, "row 0xffff"), reading(m, case, "row 0"))
               and cell(m, 0xFFFF, 31) != cell(m, 0, 31))
    case.check("the row above the band finds its slot cleared",
               lambda m: cell(m, above, 30) == reading(m, case, "above")
               and [cell(m, above, n) for n in (31, 32, 33)] == [ctm.EMPTY_CELL] * 3
               and (cell(m, first, 30), cell(m, first, 33)) == (reading(m, case, "open"), reading(m, case, "tail")))
    case.check("the retired row dropped low and the new tail written",
               lambda m: (state_of(m, case, "retired"), state_of(m, case, "new tail")) == ("low_drop", "written")
               and base.registers(m)[ctm.LOW_DROPS] == 1)
    return case


def case_flush_full(lanes):
    top = ctm.GRID_ROWS
    fifo = ctm.FIFO_ROWS
    tail = 500 + fifo
    case = base.Case("flush_full", [
        f"A full band from row 500 to {500 + top - 1}. gs_ready goes low and FLUSH is written, which",
        f"retires {fifo} rows into the FIFO and then waits. Meanwhile a result at tail + {top - 1} (row",
        f"{tail + top - 1}) is written and becomes the head, and one at tail + {top} meets the full FIFO and is",
        "dropped high. gs_ready then returns and the FLUSH streams every row up to the new head.",
    ], lanes, seed=34)
    trigger = base.workload_trigger(case)
    case.setup()
    state = {"row": 0}
    for row, number, label in ((500, 40, "open"), (627, 41, "middle"), (628, 42, "middle + 1"),
                               (500 + top - 1, 43, "full band")):
        visit(case, trigger, state, row, number, label)
    case.ready(0)
    case.write(ctm.CTRL, 3)
    case.wait(4000)
    visit(case, trigger, state, tail + top - 1, 44, "new head")
    visit(case, trigger, state, tail + top, 45, "full FIFO")
    case.wait(2000)
    case.ready(1)
    case.flush()
    case.end()

    head = tail + top - 1
    case.check(f"rows 500 to {head} stream in order once each", lambda m: streamed(m) == list(range(500, head + 1)))
    case.check("the new head is written during the FLUSH", lambda m: state_of(m, case, "new head") == "written"
               and cell(m, head, 44) == reading(m, case, "new head"))
    case.check("tail + 256 on a full FIFO dropped high", lambda m: state_of(m, case, "full FIFO") == "high_drop"
               and base.registers(m)[ctm.HIGH_DROPS] == 1 and base.registers(m)[ctm.LOW_DROPS] == 0)
    case.check("readings at both ends of the band", lambda m: (cell(m, 500, 40), cell(m, 500 + top - 1, 43))
               == (reading(m, case, "open"), reading(m, case, "full band")))
    return case


def case_first_beam(lanes):
    case = base.Case("first_beam", [
        "The earliest beam that the interface allows: IF_START and all three gate delays at 0, and a",
        "trigger on sample 1, so that window 3 ends 256 cycles after bf_first. The same samples are",
        "sent twice, first with VELOCITY_SCALE 0 (a result of 0, no update) and then with the standard",
        "scale. The bench plays these beams at the first edge after rst_n.",
    ], lanes, seed=35)
    trigger = 1
    offset = 32
    spacing = 100.3
    case.setup(IF_START=0, GATE_DELAY_1=0, GATE_DELAY_2=0, GATE_DELAY_3=0, TEMPLATE_OFFSET=offset,
               VELOCITY_SCALE=0)
    first = trigger + offset + 32
    signal = case.ascan(trigger, [(first, 3800), (first + spacing, 2800)])
    case.beam(12, signal, gap=100, label="zero")
    case.write(ctm.VELOCITY_SCALE, base.STANDARD_SETUP[ctm.VELOCITY_SCALE])
    case.beam(12, signal, gap=100, label="reading")
    case.flush()
    case.end()

    def analysis(model, label):
        return base.only_beam(model, case, label).analysis

    case.check("trigger on sample 1 and all windows from sample 1",
               lambda m: analysis(m, "reading").trigger == 1 and analysis(m, "reading").windows == (1, 1, 1))
    case.check("both correlations pass at the echo spacing", lambda m: all(
        c.passed and c.peak == offset + round(spacing) for c in analysis(m, "reading").correlations))
    case.check("scale 0 reads 0 and makes no update", lambda m: analysis(m, "zero").thickness == 0
               and state_of(m, case, "zero") == "no_update")
    case.check("the second beam reads", lambda m: state_of(m, case, "reading") == "written"
               and cell(m, 0, 12) == analysis(m, "reading").thickness > 0)
    case.check("row 0 alone streams", lambda m: streamed(m) == [0])
    return case


CASES = {
    "band_edge": case_band_edge,
    "reverse": case_reverse,
    "wrap": case_wrap,
    "flush_full": case_flush_full,
    "first_beam": case_first_beam,
}


# FILES

def main():
    global ctm, base
    parser = argparse.ArgumentParser(description="Write the testbench cases that release 1.5 adds.")
    parser.add_argument("model", type=Path, help="folder of the reference model and its make_cases.py")
    parser.add_argument("out", type=Path, help="folder for the .hex, .stim and .exp files")
    parser.add_argument("cases", nargs="*", metavar="CASE", help=f"cases to build (default all: {', '.join(CASES)})")
    parser.add_argument("--lanes", type=int, help="correlator lane count (default the model's)")
    parser.add_argument("--check", action="store_true", help="compare with the files in the output folder, write nothing")
    parser.add_argument("--summary", action="store_true", help="print every beam of the cases built")
    arguments = parser.parse_args()

    if not (arguments.model / "make_cases.py").is_file():
        parser.error(f"{arguments.model} holds no make_cases.py")
    sys.path.insert(0, str(arguments.model.resolve()))
    base = importlib.import_module("make_cases")
    ctm = base.ctm
    names = arguments.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    clash = [name for name in CASES if name in base.CASES]
    if clash:
        parser.error(f"the model already has cases named {', '.join(clash)}")
    base.CASES.update(CASES)
    base.GENERATED = "generated by band256/make_cases.py, do not edit by hand"
    lanes = arguments.lanes or ctm.LANES

    failed = False
    for name in names:
        try:
            case, model, files = base.build(name, lanes)
        except (base.CaseError, ctm.TimingHazard) as error:
            print(f"FAIL {name}: {error}")
            if arguments.summary and hasattr(error, "model"):
                base.describe(error.model)
            failed = True
            continue
        print(base.summary_line(name, case, model))
        if arguments.summary:
            base.describe(model)
        for suffix, text in files.items():
            path = arguments.out / (name + suffix)
            if arguments.check:
                if not path.exists() or path.read_text() != text:
                    print(f"FAIL {path} differs from a fresh run")
                    failed = True
            else:
                path.parent.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
