#!/usr/bin/env python3
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# Each mutant is one RTL module with one change, written as exact text edits and named
# after the module. An edit whose text is not found exactly once stops the script, so
# that an RTL change cannot leave a proof running on a stale mutant.
MUTANTS = {
    # The case match of IDLE ignores state[1], so PAIR also loads step 1.
    "m19": ("csu_result", [
        ("        PAIR: begin\n          if (pair_done)",
         "        PAIR: begin\n          step <= 4'd1;\n          if (pair_done)"),
    ]),
    # The case match of IDLE is stuck at 1 for step, so every state but DECIDE loads step 1.
    "m105": ("csu_result", [
        ("        PAIR: begin\n          if (pair_done)",
         "        PAIR: begin\n          step <= 4'd1;\n          if (pair_done)"),
        ("        DIVIDE: begin\n          if (divide_done)",
         "        DIVIDE: begin\n          step <= 4'd1;\n          if (divide_done)"),
        ("        SEND: begin\n          if (send && last)",
         "        SEND: begin\n          step <= 4'd1;\n          if (send && last)"),
        ("        default: begin\n          state <= IDLE;",
         "        default: begin\n          step <= 4'd1;\n          state <= IDLE;"),
    ]),
    # The divisor is normalized whenever the divider is at DIV_DET, in any state.
    "m97": ("csu_result", [
        ("    end else if ((state == DIVIDE) && (divide_step == DIV_DET)) begin",
         "    end else if (divide_step == DIV_DET) begin"),
    ]),

    # Broken copies, on which the checks must fail. PAIR loads step 8, which the pass_x
    # compare reads.
    "step8": ("csu_result", [
        ("        PAIR: begin\n          if (pair_done)",
         "        PAIR: begin\n          step <= 4'd8;\n          if (pair_done)"),
    ]),
    # The divisor is normalized in any state but its exponent only in DIVIDE.
    "shift_only": ("csu_result", [
        ("    end else if ((state == DIVIDE) && (divide_step == DIV_DET)) begin\n"
         "      if (divisor_low) begin\n"
         "        divisor     <= divisor << 1;\n",
         "    end else if (divide_step == DIV_DET) begin\n"
         "      if (divisor_low) begin\n"
         "        divisor     <= divisor << 1;\n"
         "      end\n"
         "      if (divisor_low && (state == DIVIDE)) begin\n"),
    ]),
    # The clock enable of the projection leaves out the release, so behind a working gate a
    # waiting cluster is never handed over.
    "no_release": ("csu_projection", [
        ("                     || held_release\n", ""),
    ]),
}


def write_mutant(name, out_dir):
    module, edits = MUTANTS[name]
    text = (ROOT / "rtl" / f"{module}.sv").read_text()
    edits = [(f"module {module}\n", f"module {module}_{name}\n")] + edits
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"mutants.py: {name}: the text to change is found {text.count(old)} times:\n{old}")
        text = text.replace(old, new)
    path = out_dir / f"{module}_{name}.sv"
    path.write_text(text)
    return path


def main():
    out_dir = Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)
    for name in sys.argv[2:] or MUTANTS:
        print(write_mutant(name, out_dir))


if __name__ == "__main__":
    main()
