#!/usr/bin/env python3
import argparse
import importlib
import sys
from pathlib import Path

# The reference model and its case builder are imported from the folder given on the command line,
# so that the cases follow the release whose model that folder holds.
ctm = None
base = None


# SIGNALS

def plateau(case, trigger, first_lag, amplitudes=(2000, 1600, 1200)):
    """Rectangles whose correlations are equal from first_lag to first_lag + 4 in both pairs."""
    shadow = case.shadow
    offset = shadow[ctm.TEMPLATE_OFFSET]
    gates = [trigger + shadow[address] for address in (ctm.GATE_DELAY_1, ctm.GATE_DELAY_2, ctm.GATE_DELAY_3)]
    inner = first_lag + 28 - offset
    if not 0 <= inner <= ctm.TEMPLATE_LENGTH - 12 or first_lag + inner + 16 > ctm.WINDOW_LENGTH:
        raise base.CaseError(f"{case.name}: no plateau at lag {first_lag} with TEMPLATE_OFFSET {offset}")
    rectangles = [(gates[0] + offset + 28, 8, amplitudes[0]),
                  (gates[1] + first_lag + 28, 12, amplitudes[1]),
                  (gates[2] + first_lag + inner, 16, amplitudes[2])]
    return case.ascan(trigger, noise=0.0, rectangles=rectangles)


def correlations(model, case, label):
    return base.only_beam(model, case, label).analysis.correlations


def peaks(model, case, label):
    return [c.peak for c in correlations(model, case, label)]


# CASES

def case_abandon(lanes):
    case = base.Case("abandon", [
        "From an idle start a beam claims buffer set 0 and is cut short by the next bf_first. Nine",
        "back-to-back beams follow, which need both sets, so set 0 must be free again after the cut.",
    ], lanes, seed=21)
    trigger = base.workload_trigger(case)
    case.setup()
    echoes = case.standard_echoes(trigger, base.wall(0, 2))
    case.beam(0, case.ascan(trigger, echoes)[:case.beam_length - 196], label="cut")
    for number in range(1, 10):
        echoes = case.standard_echoes(trigger, base.wall(number, 2))
        case.beam(number, case.ascan(trigger, echoes), gap=0, label=f"beam {number}")
    case.flush()
    case.end()
    case.check("the cut beam is dropped", lambda m: base.only_beam(m, case, "cut").state == "dropped")
    case.check("every later beam reads", lambda m: all(
        base.only_beam(m, case, f"beam {n}").state == "written" for n in range(1, 10)))
    case.check("one beam dropped", lambda m: base.registers(m)[ctm.BEAM_DROPS] == 1)
    return case


def case_backlog(lanes):
    rows_up = ctm.GRID_ROWS + 40
    case = base.Case("backlog", [
        f"Beams on row 0, then three back-to-back beams on row {rows_up}. The first of these waits for",
        f"{rows_up - ctm.GRID_ROWS + 1} retirements, which take longer than the next two beams need to correlate,",
        "so their results queue behind it. Each must still land in its own cell.",
    ], lanes, seed=22)
    trigger = base.workload_trigger(case)
    case.setup()
    for number in (5, 6):
        echoes = case.standard_echoes(trigger, base.wall(number, 0))
        case.beam(number, case.ascan(trigger, echoes), gap=0)
    case.encoder(rows_up)
    for label, number in (("waits", 10), ("second", 20), ("third", 30)):
        echoes = case.standard_echoes(trigger, base.wall(number, 1, depth=12.0))
        case.beam(number, case.ascan(trigger, echoes), gap=0, label=label)
    case.flush()
    case.end()

    def row(model, number):
        return {o[2]: o[3] for o in model.outputs if o[1] == "row"}[number]

    case.check("rows 0 to the last stream in order",
               lambda m: [o[2] for o in sorted(m.outputs, key=lambda o: o[0]) if o[1] == "row"]
               == list(range(rows_up + 1)))
    case.check("the waiting result is written after the third beam has correlated",
               lambda m: base.only_beam(m, case, "waits").finished > base.only_beam(m, case, "third").correlation_end)
    case.check("each queued beam fills its own cell", lambda m: all(
        row(m, rows_up)[number] == base.only_beam(m, case, label).analysis.thickness
        for label, number in (("waits", 10), ("second", 20), ("third", 30))))
    case.check("the three readings differ", lambda m: len({row(m, rows_up)[n] for n in (10, 20, 30)}) == 3)
    return case


def case_encoder_reset(lanes):
    case = base.Case("encoder_reset", [
        "rst_n with FILTER 3 and PITCH 600, so that the filters must find their first level over four",
        "cycles. Two counts down cross into row 0xFFFF at count 599, an index without INDEX_CLEAR",
        "takes position -2, and three counts up return to row 0.",
    ], lanes, seed=23)
    case.setup()
    case.write(ctm.ENC_CTRL, 0x0258_0003)
    # The end of a case waits for idle outputs, and this one has none, so the wait covers the grid
    # clear that GRID_READY reports.
    case.reset_clk(6)
    case.wait(ctm.GRID_CLEAR_CYCLES + 100)
    case.encoder(-2)
    case.index()
    case.encoder(3)
    case.end()
    case.check("encoder registers", lambda m: (base.registers(m)[ctm.ENC_POSITION], base.registers(m)[ctm.ENC_ROW],
                                               base.registers(m)[ctm.ENC_INDEX_POSITION]) == (1, 0, 0xFFFF_FFFE))
    return case


def case_peaks(lanes):
    case = base.Case("peaks", [
        "Peak search at its edges: equal values from lag 16 with lag 16 masked, equal values from lag 65,",
        "a three-code step up to a plateau at lag 64, correlation 1 masked at every lag, and peaks at lag 61",
        "with the echo at the end of the template. Rectangles without noise give the exact ties and steps.",
    ], lanes, seed=24)
    trigger = base.workload_trigger(case)
    case.setup()
    gap = 100

    def geometry(delays, offset, spacing, threshold=0x10_0000):
        case.configure({ctm.GATE_DELAY_1: delays[0], ctm.GATE_DELAY_2: delays[1], ctm.GATE_DELAY_3: delays[2],
                        ctm.TEMPLATE_OFFSET: offset, ctm.MIN_SPACING: spacing, ctm.QUALITY_THRESHOLD: threshold})

    # tie from lag 16, whose first lag is masked
    geometry((72, 272, 472), 40, 177)
    case.beam(40, plateau(case, trigger, 16), gap, label="tie at 17")

    # tie from lag 65, the second entry of a pass
    geometry((72, 272, 472), 64, 16)
    case.beam(41, plateau(case, trigger, 65), gap, label="tie at 65")

    # Small rectangles put lag 63 three codes under the plateau from lag 64. Bit 3 of the value at
    # lag 63 is 0 in both pairs, so a value 8 higher there would move the peak to lag 63.
    geometry((72, 272, 472), 64, 16, threshold=1)
    case.beam(42, plateau(case, trigger, 64, amplitudes=(4, 6, 4)), gap, label="step at 64")

    # correlation 1 masked at every lag, and a threshold that any found peak passes
    geometry((72, 122, 472), 96, 146, threshold=0x800_0000)
    first = trigger + 122 + 96 + 32
    case.beam(43, case.ascan(trigger, [(first, 3800), (first + 354.3, 2800)]), gap, label="masked")

    # echo at the end of the template, so that its last sample is large
    geometry((72, 272, 472), 61, 16)
    first = trigger + 72 + 61 + 60
    case.beam(44, case.ascan(trigger, [(first, 3800), (first + 200.3, 2800), (first + 400.5, 2000)]), gap,
              label="lag 61")

    geometry((72, 272, 472), 96, 16)
    case.flush()
    case.end()

    def flat(label, first_lag):
        def check(model):
            for correlation in correlations(model, case, label):
                values = correlation.values
                if len(set(values[first_lag:first_lag + 5])) != 1 or values[first_lag - 1] >= values[first_lag]:
                    return False
            return True
        return check

    def step(model):
        for correlation in correlations(model, case, "step at 64"):
            values = correlation.values
            if values[63] & 8 or not values[63] < values[64] < (values[63] | 8) or correlation.peak != 64:
                return False
        return True

    case.check("equal values from lag 16", flat("tie at 17", 16))
    case.check("lag 16 masked and lag 17 the peak", lambda m: peaks(m, case, "tie at 17") == [17, 17]
               and ctm.lag_masked(16, 200, 40, 177) and not ctm.lag_masked(17, 200, 40, 177))
    case.check("equal values from lag 65", flat("tie at 65", 65))
    case.check("lag 65 the peak", lambda m: peaks(m, case, "tie at 65") == [65, 65])
    case.check("step under the plateau at lag 64", step)
    case.check("correlation 1 has no candidate", lambda m: peaks(m, case, "masked")[0] is None
               and [c.passed for c in correlations(m, case, "masked")] == [False, True])
    case.check("peaks at lag 61", lambda m: peaks(m, case, "lag 61") == [61, 61])
    case.check("every beam reads", lambda m: all(b.state == "written" for b in m.beams))
    return case


CASES = {
    "abandon": case_abandon,
    "backlog": case_backlog,
    "encoder_reset": case_encoder_reset,
    "peaks": case_peaks,
}


# FILES

def main():
    global ctm, base
    parser = argparse.ArgumentParser(description="Write the testbench cases that release 1.2 adds.")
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
    base.GENERATED = "generated by lp/make_cases.py, do not edit by hand"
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
