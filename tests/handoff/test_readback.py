import os
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import check_handoff  # noqa: E402

CASES = Path(__file__).resolve().parents[1] / "cases"
LIB_DIR = Path(os.environ["PLATFORM_DIR"]) / "lib" / "NLDM"
LIBS = [str(LIB_DIR / "asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib"), str(LIB_DIR / "fakeram7_64x256.lib")]
CELLS = ["fakeram7_64x256"]


def read_back(sdc, work):
    """check_setup lines and hold failures of the read-back session on the small netlist"""
    log = Path(work) / f"{sdc}.log"
    text = check_handoff.session(log, LIBS, str(CASES / "readback_shift.v"), "readback", str(CASES / sdc),
                                 report_ports=False, clocking=True, hold_cells=CELLS)
    check_handoff.constraint_warnings(text, log)
    found, failures = check_handoff.hold_derates(text, log, CELLS, 1.10)
    return check_handoff.clocking(text, log), found, failures


def main():
    failed = 0
    with tempfile.TemporaryDirectory() as work:
        # the case on the port stops the clock at the gate and the hold derate is missing
        unclocked, found, failures = read_back("readback_shift_port.sdc", work)
        print(f"case on the port: {len(unclocked)} unbounded, hold {found}")
        if not any(line.strip() == "c/D" for line in unclocked):
            print("FAIL case on the port: c/D not listed as unconstrained")
            failed += 1
        if not failures:
            print("FAIL case on the port: the missing hold derate was not found")
            failed += 1

        # the case on the scan flops' SE pins clocks every register
        unclocked, found, failures = read_back("readback_shift_pins.sdc", work)
        print(f"case on the SE pins: {len(unclocked)} unbounded, hold {found}")
        if unclocked or failures:
            print(f"FAIL case on the SE pins: {unclocked + failures}")
            failed += 1
    print(f"{'FAIL' if failed else 'PASS'} hand-off read-back checks")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
