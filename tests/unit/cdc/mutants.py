#!/usr/bin/env python3

import argparse
import pathlib
import sys

# name, text in rtl/trs_fe_cdc.sv, replacement, what goes wrong
MUTANTS = [
    ("naive_clear",
     "  assign fe_clear = ((fe_state == FE_STOP) & core_ack_fe) | (fe_state == FE_RELEASE_RESET);",
     "  assign fe_clear = ~rst_fe_n | ((fe_state == FE_STOP) & core_ack_fe) | (fe_state == FE_RELEASE_RESET);",
     "write pointer cleared at once by the front-end reset (the drained-FIFO case)"),
    ("no_write_zero_wait",
     "  assign core_release = rst_core_n & core_ack & ~fe_stop_core & (write_gray_core == '0);",
     "  assign core_release = rst_core_n & core_ack & ~fe_stop_core;",
     "core resumes before it sees the cleared write pointer"),
    ("no_read_zero_wait",
     "        if ((read_gray_fe == '0) & ~core_req_fe) begin",
     "        if (~core_req_fe) begin",
     "front end releases before it sees the cleared read pointer"),
    ("no_release_reset",
     "      end else if (core_ack_fe) begin\n        fe_state <= FE_RELEASE_RESET;",
     "      end else if (1'b0) begin\n        fe_state <= FE_RELEASE_RESET;",
     "stop request raised again while the last acknowledge is high"),
    ("ack_reset",
     "    if (rst_core_n & fe_stop_core) begin\n      core_ack <= 1'b1;",
     "    if (!rst_core_n) begin\n      core_ack <= 1'b0;\n    end else if (fe_stop_core) begin\n      core_ack <= 1'b1;",
     "acknowledge dropped by the core reset"),
    ("abort_never",
     "      out_abort <= (abort_owed | fe_cut_core) & ~core_cut;",
     "      out_abort <= 1'b0;",
     "no abort"),
    ("abort_always",
     "      out_abort <= (abort_owed | fe_cut_core) & ~core_cut;",
     "      out_abort <= 1'b1;",
     "abort at every release, also after a core reset"),
    ("first_after_reset",
     "      first_next <= 1'b1;",
     "      first_next <= 1'b0;",
     "no first-beat mark after a front-end reset"),
    ("overfill",
     "      fe_ready <= fill <= ROOM_FOR_TWO;",
     "      fe_ready <= fill <= ROOM_FOR_ONE;",
     "fe_ready ignores the word in the input register"),
    ("keep_valid_on_stop",
     "    end else if (core_ack | core_req | fe_stop_core) begin\n      out_valid <= 1'b0;",
     "    end else if (core_ack | core_req) begin\n      out_valid <= 1'b0;",
     "out_valid kept after the core learns of a reset"),
    ("ready_in_reset",
     "    if (!rst_fe_n || !core_reset_fe_n) begin\n      fe_ready <= 1'b0;\n    end else if (fe_state_next != FE_RUN) begin",
     "    if (fe_state_next != FE_RUN) begin",
     "fe_ready may stay high in a front-end reset"),
    ("core_reset_late",
     "    if (!rst_fe_n || !core_reset_fe_n) begin\n      fe_ready <= 1'b0;",
     "    if (!rst_fe_n) begin\n      fe_ready <= 1'b0;",
     "fe_ready waits for the request to cross after a core reset"),
    ("overwrite_held",
     "  assign core_read = rst_core_n & ~core_ack & ~core_req & ~fe_stop_core & ~fifo_empty & (~out_valid | out_ready);",
     "  assign core_read = rst_core_n & ~core_ack & ~core_req & ~fe_stop_core & ~fifo_empty;",
     "output register reloaded while its word waits"),
    ("binary_pointer",
     "      write_gray <= write_pointer_step ^ (write_pointer_step >> 1);",
     "      write_gray <= write_pointer_step;",
     "write pointer crosses in binary"),
    ("read_while_stopping",
     "  assign core_read = rst_core_n & ~core_ack & ~core_req & ~fe_stop_core & ~fifo_empty & (~out_valid | out_ready);",
     "  assign core_read = rst_core_n & ~core_ack & ~core_req & ~fifo_empty & (~out_valid | out_ready);",
     "core reads in the cycle it learns of a reset"),
    ("stale_cut",
     "    end else if (fe_state == FE_RELEASE && ~core_ack_fe) begin\n      fe_cut <= 1'b0;",
     "    end else if (fe_state == FE_RUN) begin\n      fe_cut <= 1'b0;",
     "cut mark cleared late, so a later sequence reports it again"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--list", action="store_true")
    args = parser.parse_args()
    root = pathlib.Path(args.root)
    source = (root / "rtl" / "trs_fe_cdc.sv").read_text()
    for name, old, new, effect in MUTANTS:
        if args.list:
            print(name)
            continue
        if source.count(old) != 1:
            print(f"{name}: text not found once in trs_fe_cdc.sv", file=sys.stderr)
            return 1
        folder = root / "build" / "cdc" / "mutants" / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "trs_fe_cdc.sv").write_text(source.replace(old, new))
        print(f"{name}\t{effect}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
