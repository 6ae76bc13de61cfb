import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CLOCKS = {
    "$glbnet$clk_ref$TRELLIS_IO_IN": 25.6,
    "$glbnet$core_clk": 51.2,
    "$glbnet$sdram_clk": 128.0,
    "$glbnet$usb_clk$TRELLIS_IO_IN": 60.0,
    "$glbnet$word_clk": 102.4,
}


def register(clock_bit, ports):
    directions = {"CLK": "input", "DI": "input", "M": "input", "CE": "input", "LSR": "input", "Q": "output"}
    return {"type": "TRELLIS_FF", "parameters": {"CLKMUX": "CLK", "CEMUX": "CE", "LSRMUX": "LSR", "REGSET": "RESET"},
            "attributes": {}, "port_directions": directions, "connections": dict(ports, CLK=[clock_bit])}


# One register pair per clock, each first register's Q routed to the second
# one's M, and a USB output register in the I/O logic fed from usb_clk.
def write_design(folder, clocks, route=(400, 450, 500), io_hold=0, without=None):
    cells, netnames, wires, timings = {}, {}, [], []
    bit = 10
    for clock in clocks:
        label = clock.split("$")[2]
        clock_bit, data_bit = bit, bit + 1
        bit += 2
        netnames[clock] = {"hide_name": 0, "bits": [clock_bit], "attributes": {}}
        netnames[label + ".first"] = {"hide_name": 0, "bits": [data_bit], "attributes": {}}
        cells["$gbuf$" + label] = {"type": "DCCA", "parameters": {}, "attributes": {},
                                   "port_directions": {"CLKI": "input", "CLKO": "output"},
                                   "connections": {"CLKO": [clock_bit]}}
        first, second = label + ".first_TRELLIS_FF_Q", label + ".second_TRELLIS_FF_Q"
        cells[first] = register(clock_bit, {"Q": [data_bit]})
        sinks = [(second, "M")]
        if without != label:
            cells[second] = register(clock_bit, {"M": [data_bit]})
        if label == "usb_clk":
            sinks.append(("usb_wr_n$tr_io$IOL", "TXDATA0"))
            cells["usb_wr_n$tr_io$IOL"] = {
                "type": "SIOLOGIC", "parameters": {"MODE": "IREG_OREG", "CLKIMUX": "CLK", "CLKOMUX": "CLK"},
                "attributes": {}, "port_directions": {"CLK": "input", "TXDATA0": "input", "IOLDO": "output"},
                "connections": {"CLK": [clock_bit], "TXDATA0": [data_bit], "IOLDO": []}}
        for cell, port in sinks:
            wires.append("(INTERCONNECT %s/Q %s/%s (%d:%d:%d) (%d:%d:%d))"
                         % ((first, cell.replace("$", "\\$"), port) + route + route))
        timings.append({"driver": first, "port": "Q", "event": "posedge " + clock, "net": label + ".first",
                        "sources": [], "endpoints": [
                            {"cell": cell, "port": port, "event": "posedge " + clock,
                             "delay": [0.329 + route[2] / 1000.0, 0.395 + route[2] / 1000.0]} for cell, port in sinks]})

    sdf = ["(DELAYFILE", "(SDFVERSION \"3.0\")", "(DIVIDER /)", "(TIMESCALE 1ps)",
           "(CELL", "(CELLTYPE \"top\")", "(INSTANCE )", "(DELAY", "(ABSOLUTE"] + wires + [")", ")", ")",
           "(CELL", "(CELLTYPE \"SIOLOGIC\")", "(INSTANCE usb_wr_n\\$tr_io\\$IOL)", "(TIMINGCHECK",
           "(SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (%d:%d:%d))" % (io_hold, io_hold, io_hold),
           ")", ")", ")"]
    open(os.path.join(folder, "gowanda_top.sdf"), "w").write("\n".join(sdf) + "\n")
    routed = {"modules": {"top": {"attributes": {}, "ports": {}, "cells": cells, "netnames": netnames}}}
    json.dump(routed, open(os.path.join(folder, "routed.json"), "w"))
    return timings


def write_run(folder, clocks=CLOCKS, achieved=1.2, extra_log="", drop="", **design):
    os.makedirs(folder, exist_ok=True)
    lines = ["Info: Running router2...", "Info: Router2 time 10.00s"]
    fmax = {}
    for clock, target in clocks.items():
        value = target * achieved
        status = "PASS" if value >= target else "FAIL"
        lines.append("Info: Max frequency for clock '%s': %.2f MHz (%s at %.2f MHz)" % (clock, value, status, target))
        fmax[clock] = {"achieved": value, "constraint": target}
    lines += ["Info: Slack histogram:", extra_log, "Info: Program finished normally."]
    log = "\n".join(line for line in lines if line and line != drop) + "\n"
    open(os.path.join(folder, "nextpnr.log"), "w").write(log)
    timings = write_design(folder, clocks, **design)
    report = {"fmax": fmax, "critical_paths": [], "detailed_net_timings": timings}
    json.dump(report, open(os.path.join(folder, "report.json"), "w"))


def check(folder):
    return subprocess.run([sys.executable, os.path.join(ROOT, "flow/check_timing.py"), str(folder)],
                          capture_output=True, text=True)


def test_good_run_passes(tmp_path):
    write_run(tmp_path / "good")
    result = check(tmp_path / "good")
    assert result.returncode == 0, result.stdout


@pytest.mark.parametrize("name, kwargs", [
    ("slow", dict(achieved=0.95)),
    ("hold", dict(extra_log="Warning: 3 Hold/min time violations (showing 10 worst paths):")),
    ("unconstrained", dict(extra_log="Info: Max frequency for clock 'stray_clk': 300.00 MHz")),
    ("relaxed", dict(clocks=dict(CLOCKS, **{"$glbnet$sdram_clk": 120.0}))),
    ("missing_clock", dict(clocks={k: v for k, v in CLOCKS.items() if "word" not in k})),
    ("no_slack_section", dict(drop="Info: Slack histogram:")),
    ("unfinished", dict(drop="Info: Program finished normally.")),
])
def test_bad_run_fails(tmp_path, name, kwargs):
    write_run(tmp_path / name, **kwargs)
    result = check(tmp_path / name)
    assert result.returncode == 1, result.stdout


def test_missing_report_fails(tmp_path):
    write_run(tmp_path / "noreport")
    os.remove(tmp_path / "noreport" / "report.json")
    assert check(tmp_path / "noreport").returncode == 1


def test_hold_figure_per_clock(tmp_path):
    write_run(tmp_path / "good")
    result = check(tmp_path / "good")
    assert result.returncode == 0, result.stdout

    # shortest clock-to-out 0.329 and route 0.400 against the M hold time of 0.231
    rows = [line for line in result.stdout.splitlines() if "hold   0.498 ns" in line]
    assert len(rows) == len(CLOCKS), result.stdout


@pytest.mark.parametrize("name, kwargs, message", [
    ("negative_hold", dict(io_hold=2000), "hold slack -1.271 ns at usb_wr_n$tr_io$IOL.TXDATA0"),
    ("clock_without_hold", dict(without="word_clk"), "no hold endpoint found on clock $glbnet$word_clk"),
])
def test_bad_hold_fails(tmp_path, name, kwargs, message):
    write_run(tmp_path / name, **kwargs)
    result = check(tmp_path / name)
    assert result.returncode == 1, result.stdout
    assert message in result.stdout


def test_unparsed_sdf_fails(tmp_path):
    write_run(tmp_path / "unparsed")
    path = tmp_path / "unparsed" / "gowanda_top.sdf"
    text = open(path).read().replace("(400:450:500)", "(400:450:5OO)", 1)
    open(path, "w").write(text)
    result = check(tmp_path / "unparsed")
    assert result.returncode == 1, result.stdout
    assert "unparsed SDF line" in result.stdout


def test_missing_sdf_fails(tmp_path):
    write_run(tmp_path / "nosdf")
    os.remove(tmp_path / "nosdf" / "gowanda_top.sdf")
    result = check(tmp_path / "nosdf")
    assert result.returncode == 1, result.stdout
    assert "SDF not found" in result.stdout


def test_hold_differing_from_nextpnr_fails(tmp_path):
    write_run(tmp_path / "differs")
    path = tmp_path / "differs" / "report.json"
    report = json.load(open(path))
    report["detailed_net_timings"][1]["endpoints"][0]["delay"][0] += 0.2
    json.dump(report, open(path, "w"))
    result = check(tmp_path / "differs")
    assert result.returncode == 1, result.stdout
    assert "differ from nextpnr's" in result.stdout
