import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
REGISTERS = ["usb_pad[%d].u_pad$IOL" % bit for bit in range(8)] + ["usb_rxf_n$tr_io$IOL", "usb_txe_n$tr_io$IOL"]


def sdf_name(name):
    return "".join("\\" + c if not (c.isalnum() or c in "_.") else c for c in name)


def write_run(folder, delay_ps=1280, clkimux="INV", skip=None, extra_line=None, no_sdf=False):
    os.makedirs(folder, exist_ok=True)
    cells = {}
    lines = ["(DELAYFILE", "  (CELL", "    (DELAY", "      (ABSOLUTE"]
    for number, name in enumerate(REGISTERS):
        cells[name] = {"type": "SIOLOGIC", "parameters": {"MODE": "IREG_OREG", "CLKIMUX": clkimux}}
        if name == skip:
            continue
        lines.append("        (INTERCONNECT %s/INFF u_io.reg_%d/M (%d:%d:%d) (%d:%d:%d))" % (
            sdf_name(name), number, delay_ps - 100, delay_ps - 50, delay_ps, delay_ps - 100, delay_ps - 50, delay_ps))
    cells["other$IOL"] = {"type": "SIOLOGIC", "parameters": {"MODE": "IREG_OREG", "CLKIMUX": "CLK"}}
    lines.append("        (INTERCONNECT other\\$IOL/INFF u_io.other/M (9000:9000:9000) (9000:9000:9000))")
    if extra_line:
        lines.append(extra_line)
    lines += ["      )", "    )", "  )", ")"]
    json.dump({"modules": {"top": {"cells": cells}}}, open(os.path.join(folder, "routed.json"), "w"))
    if not no_sdf:
        open(os.path.join(folder, "gowanda_top.sdf"), "w").write("\n".join(lines) + "\n")


def check(folder):
    return subprocess.run([sys.executable, os.path.join(ROOT, "flow/check_fall_transfer.py"), str(folder)],
                          capture_output=True, text=True)


def test_good_run_passes(tmp_path):
    write_run(tmp_path / "good")
    result = check(tmp_path / "good")
    assert result.returncode == 0, result.stdout
    assert "10 passed, 0 failed" in result.stdout


@pytest.mark.parametrize("name, kwargs", [
    ("too_long", dict(delay_ps=7200)),
    ("rising_edge", dict(clkimux="CLK")),
    ("unrouted", dict(skip="usb_pad[3].u_pad$IOL")),
    ("unparsed", dict(extra_line="        (INTERCONNECT usb\\$x/INFF broken")),
    ("no_sdf", dict(no_sdf=True)),
])
def test_bad_run_fails(tmp_path, name, kwargs):
    write_run(tmp_path / name, **kwargs)
    result = check(tmp_path / name)
    assert result.returncode != 0, result.stdout
