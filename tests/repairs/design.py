import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = "tests/cases/repairs"
BENCH_TESTS = ("small", "workload")


def main():
    parser = argparse.ArgumentParser(description="design file of the repair runs on an RTL folder")
    parser.add_argument("--rtl", default="rtl", help="folder that replaces rtl/ in the design file")
    parser.add_argument("cases", nargs="+", help="case folders under " + CASES)
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    rtl = args.rtl.rstrip("/")
    files = []
    for name in design["files"]:
        if not name.startswith("rtl/"):
            raise SystemExit(f"design file: {name} is outside rtl/")
        path = f"{rtl}/{name[4:]}"
        if not (ROOT / path).is_file():
            raise SystemExit(f"design file: {path} is missing")
        files.append(path)
    design["files"] = files

    # a case runs as the bench run whose folder it holds
    runs = []
    for case in args.cases:
        tests = [test for test in BENCH_TESTS if (ROOT / CASES / case / test / "stimulus.txt").is_file()]
        if len(tests) != 1:
            raise SystemExit(f"design file: {CASES}/{case} holds {len(tests)} of the runs {', '.join(BENCH_TESTS)}")
        runs.append(f"+test={tests[0]} +cases={CASES}/{case}")
    design["bench"]["plusargs"] = runs
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
