#!/usr/bin/env python3
# ============================================================================
# mutate.py
# Faults that each engine check must catch
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Name, file, text, replacement, what must report it (an assertion by its
# label, or a message of the bench) and the bench arguments if not the usual
MUTATIONS = [
    ("h1-natural-order", "rtl/top/dei_feeder.sv",
     "localparam bit H1_REORDER = (BAND % 4) == 2;",
     "localparam bit H1_REORDER = 1'b0;",
     ("rtl/top/dei_bank.sv", "a_one_access")),
    ("d1-plain-order", "rtl/top/dei_feeder.sv",
     "localparam int GROUP = EVEN ? 1 - i % 2 : i % 2;",
     "localparam int GROUP = i % 2;",
     ("rtl/top/dei_bank.sv", "b_one_access")),
    ("tile-late", "tb/engine/tb_tile_model.sv",
     "assign res_valid = result_valid[5];\n  assign res_data  = result[5];",
     "always @(posedge clk) res_valid <= result_valid[5];\n"
     "  always @(posedge clk) res_data <= result[5];",
     ("rtl/top/dei_feeder.sv", "result_timing")),
    ("e1-commit-early", "rtl/top/dei_feeder.sv",
     "default:    commit = wb_phase[0];",
     "default:    commit = (wb_layer == LAYER_E1) ? !wb_phase[0] : wb_phase[0];",
     ("rtl/top/dei_feeder.sv", "last_read_span")),
    ("e1-first-span", "rtl/top/dei_feeder.sv",
     "$past(req_first, 31) && $past(word_first, 32)\n    && $past(sched.layer, 32) == LAYER_E1",
     "$past(req_first, 30) && $past(word_first, 31)\n    && $past(sched.layer, 31) == LAYER_E1",
     ("rtl/top/dei_feeder.sv", "e1_first_span")),
    ("dn-first-span", "rtl/top/dei_feeder.sv",
     "$past(req_first, 17) && $past(word_first, 18)\n    && $past(sched.layer, 18) == LAYER_DN",
     "$past(req_first, 16) && $past(word_first, 17)\n    && $past(sched.layer, 17) == LAYER_DN",
     ("rtl/top/dei_feeder.sv", "dn_first_span")),
    ("h1-first-span", "rtl/top/dei_feeder.sv",
     "$past(req_first, 31) && $past(word_first, 32)\n    && $past(sched.layer, 32) == LAYER_H1",
     "$past(req_first, 30) && $past(word_first, 31)\n    && $past(sched.layer, 31) == LAYER_H1",
     ("rtl/top/dei_feeder.sv", "h1_first_span")),
    ("d1-first-span", "rtl/top/dei_feeder.sv",
     "$past(req_first, 17) && $past(word_first, 18)\n    && $past(sched.layer, 18) == LAYER_D1",
     "$past(req_first, 16) && $past(word_first, 17)\n    && $past(sched.layer, 17) == LAYER_D1",
     ("rtl/top/dei_feeder.sv", "d1_first_span")),
    ("head-first-span", "rtl/top/dei_feeder.sv",
     "$past(req_first, 17) && $past(word_first, 18)\n    && $past(sched.layer, 18) == LAYER_HEAD",
     "$past(req_first, 16) && $past(word_first, 17)\n    && $past(sched.layer, 17) == LAYER_HEAD",
     ("rtl/top/dei_feeder.sv", "head_first_span")),
    ("load-too-early", "rtl/top/dei_sequencer.sv",
     "localparam logic [3:0] LOAD_AT  = 4'd2;",
     "localparam logic [3:0] LOAD_AT  = 4'd0;",
     r"slot \d+ loaded \d+ cycles after an activation"),
    ("d1-lanes-swapped", "rtl/top/dei_feeder.sv",
     "d1.lane = sched.col[0] ? LANE_HIGH : LANE_LOW;",
     "d1.lane = sched.col[0] ? LANE_LOW : LANE_HIGH;",
     r"a_d1 band \d+ word"),
    ("h1-merge-lost", "rtl/top/dei_feeder.sv",
     "{tile_res_data, merge_data}",
     "{tile_res_data, 32'd0}",
     r"b_h1 band \d+ word"),
    ("write-while-busy", "rtl/top/dei_weight_path.sv",
     "assign take       = core_rst_n && idle && wt_wr_req",
     "assign take       = core_rst_n && wt_wr_req",
     r"weight writes taken while busy"),
    ("s-read-early", "rtl/top/dei_engine.sv",
     "assign out_s_rdata = rdata_s[out_bank_delay[2]];",
     "assign out_s_rdata = rdata_s[out_bank_delay[1]];",
     r"S read band \d+ word"),
    ("s-not-waited", "rtl/top/dei_sequencer.sv",
     "go = f0_seen && load_seen && !out_window;",
     "go = f0_seen && load_seen;",
     r"writes set S while the output unit holds it", "+tiles=3 +out_cycles=900"),
    # Only the read check sees a leaked A word, because no layer reads A beside B or S
    ("a-any-reader", "rtl/top/dei_bank.sv",
     "(macro_a & {ACT_W{read_a[1][i]}})",
     "(macro_a & {ACT_W{|read_a[1]}})",
     r"bank \d+ reader \d+"),
    # A leaked B word also spoils the S word that a neighbour reads beside it
    ("b-any-reader", "rtl/top/dei_bank.sv",
     "(macro_b & {ACT_W{read_b[1][i]}})",
     "(macro_b & {ACT_W{|read_b[1]}})",
     r"bank \d+ reader \d+"),
    # A leaked S word also spoils the B word that a neighbour reads beside it
    ("s-any-reader", "rtl/top/dei_bank.sv",
     "(macro_s & {ACT_W{read_s[1][i]}})",
     "(macro_s & {ACT_W{|read_s[1]}})",
     r"bank \d+ reader \d+"),
    # Each reader's set is taken a cycle before the macro's word arrives
    ("select-early", "rtl/top/dei_bank.sv",
     "read_a[1][i]}})\n                | (macro_b & {ACT_W{read_b[1][i]}})\n"
     "                | (macro_s & {ACT_W{read_s[1][i]}})",
     "read_a[0][i]}})\n                | (macro_b & {ACT_W{read_b[0][i]}})\n"
     "                | (macro_s & {ACT_W{read_s[0][i]}})",
     r"bank \d+ reader \d+"),
    # Pass 0 leaves the high half of the B word at zero, so the merge loses its word
    ("merge-high-half", "rtl/top/dei_bank.sv",
     "merge_data <= macro_b[ACT_W/2-1:0];",
     "merge_data <= macro_b[ACT_W-1:ACT_W/2];",
     r"bank \d+ merge word \d+"),
    # Band k is reader 2-i of band k+i-1's bank, not reader i
    ("reader-swapped", "rtl/top/dei_engine.sv",
     "near[i]         = rdata[k+i-1][2-i];",
     "near[i]         = rdata[k+i-1][i];",
     r"feeder \d+ neighbour \d+"),
]


# A report of the labelled assertion names its file and first line
def caught_by(expect, log, root, copies):
    if isinstance(expect, str):
        return re.search(expect, log) is not None
    target, label = expect
    path = copies.get((root / target).resolve(), (root / target).resolve())
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if re.match(rf"\s*{label}\s*:\s*assert", line):
            return re.search(rf"{re.escape(path.name)}:{number}\b", log) is not None
    raise ValueError(f"no assertion {label} in {target}")


def files_of(listing):
    return [line.strip() for line in listing.read_text().splitlines()
            if line.strip() and not line.startswith("#")]


def run(sim, files, case, log, args="+tiles=1"):
    command = sim.format(files=files, case=case, args=args)
    with open(log, "w") as out:
        result = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT,
                                timeout=600)
    return result.returncode, log.read_text()


def main():
    parser = argparse.ArgumentParser(description="Run the engine bench on faulty copies.")
    parser.add_argument("work", type=Path, help="scratch folder")
    parser.add_argument("--sim", required=True,
                        help="bench command with {files} for the file list, {case} and "
                             "{args} for the bench arguments")
    parser.add_argument("--case", required=True, help="case folder")
    parser.add_argument("--only", nargs="*", help="names of the faults to run")
    args = parser.parse_args()

    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    sources = [(HERE / name).resolve() for name in files_of(HERE / "files.f")]
    root = HERE.parents[1]
    case = Path(args.case).resolve()

    # The faultless bench must pass first
    listing = args.work / "clean.f"
    listing.write_text("\n".join(str(s) for s in sources) + "\n")
    code, text = run(args.sim, listing, case, args.work / "clean.log")
    if code != 0 or "1 passed, 0 failed" not in text:
        print(f"clean run failed (exit {code}), see {args.work / 'clean.log'}")
        return 1
    print(f"{'fault':20} {'exit':>4}  caught by")

    missed = 0
    tried = 0
    for name, target, old, new, expect, *extra in MUTATIONS:
        if args.only and name not in args.only:
            continue
        path = (root / target).resolve()
        text = path.read_text()
        if text.count(old) != 1:
            print(f"{name:20} text to change not found once in {target}")
            missed += 1
            continue
        copy = args.work / name / path.name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text.replace(old, new))
        listing = args.work / name / "files.f"
        listing.write_text("\n".join(str(copy if s == path else s) for s in sources) + "\n")
        code, log = run(args.sim, listing, case, args.work / name / "sim.log", *extra)
        caught = code != 0 and caught_by(expect, log, root, {path: copy})
        tried += 1
        where = "expected report" if caught else "NOT CAUGHT"
        print(f"{name:20} {code:4d}  {where}")
        missed += 0 if caught else 1

    print(f"{tried - missed} of {tried} faults caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
