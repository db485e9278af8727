import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import flat_timing  # noqa: E402

CASES = Path(__file__).resolve().parents[1] / "cases"


def main():
    good = flat_timing.judge((CASES / "flat_timing_good.log").read_text(), "good", 2)
    setup = good["paths"]["max"]
    hold = good["paths"]["min"]
    checks = [
        ("worst setup slack", good["wns_max"], 12.5),
        ("register path skew, setup", setup[0]["skew"], -10.0),
        ("register path skew, hold", hold[0]["skew"], -10.0),
        ("port path skew", setup[1]["skew"], None),
        ("port path slack", setup[1]["slack"], 789.5),
    ]
    failed = 0
    credit = flat_timing.judge((CASES / "flat_timing_crpr.log").read_text(), "crpr", 2)
    checks += [
        ("skew with reconvergence credit, setup", credit["paths"]["max"][0]["skew"], -6.0),
        ("skew with reconvergence credit, hold", credit["paths"]["min"][0]["skew"], -13.0),
    ]
    for name, value, expected in checks:
        if value != expected:
            print(f"FAIL {name}: {value}, expected {expected}")
            failed += 1
    try:
        flat_timing.judge((CASES / "flat_timing_no_crpr.log").read_text(), "no_crpr", 2)
        print("FAIL report without a reconvergence line: parsed without an error")
        failed += 1
    except ValueError as error:
        print(f"report without a reconvergence line refused: {error}")
    try:
        flat_timing.judge((CASES / "flat_timing_truncated.log").read_text(), "truncated", 2)
        print("FAIL truncated report: parsed without an error")
        failed += 1
    except ValueError as error:
        print(f"truncated report refused: {error}")
    # the boundary breakdown reads the same logs and refuses the same truncated one
    script = Path(__file__).resolve().parents[2] / "scripts" / "boundary_paths.py"
    for case, expected in (("flat_timing_good.log", 0), ("flat_timing_truncated.log", 1),
                           ("flat_timing_no_leaf.log", 1)):
        run = subprocess.run([sys.executable, str(script), str(CASES / case)], capture_output=True, text=True)
        if run.returncode != expected:
            print(f"FAIL boundary breakdown of {case}: exit status {run.returncode}, expected {expected}")
            print(run.stdout + run.stderr)
            failed += 1
        else:
            print(f"boundary breakdown of {case}: exit status {run.returncode} as expected")
    if failed:
        return 1
    print("PASS flat timing parser")
    return 0


if __name__ == "__main__":
    sys.exit(main())
