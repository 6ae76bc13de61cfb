import json
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASE = os.path.join(ROOT, "tests/cases/endpoint_report")
SCRIPT = os.path.join(ROOT, "flow/endpoint_report.py")


def copy_case(folder):
    for name in ("routed.json", "report.json", "routes.sdf"):
        shutil.copy(os.path.join(CASE, name), folder / name)
    return folder


def run(folder, *extra):
    command = [sys.executable, SCRIPT, str(folder / "routed.json"), str(folder / "report.json"),
               "--sdf", str(folder / "routes.sdf"), "--json", str(folder / "out.json")] + list(extra)
    return subprocess.run(command, capture_output=True, text=True)


def edit(path, change):
    data = json.load(open(path))
    change(data)
    json.dump(data, open(path, "w"))


def test_arrival_and_slack(tmp_path):
    result = run(copy_case(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    out = json.load(open(tmp_path / "out.json"))
    clock_a = out["clocks"]["$glbnet$clk_a"]
    clock_b = out["clocks"]["$glbnet$clk_b"]

    # clock-to-out 0.395, route 3.000, LSR setup 0.287
    assert clock_a["worst_slack"] == pytest.approx(10.0 - 3.682, abs=1e-6)
    assert clock_a["acceptance"]["end"] == "u_a.total_TRELLIS_FF_Q"
    assert clock_a["failing_count"] == 0
    assert clock_a["nextpnr_arrival_within_3pct"] == 2

    # route 4.000, LUT 0.180, route 1.500
    assert clock_b["failing_count"] == 1
    assert clock_b["worst_slack"] == pytest.approx(5.0 - 6.075, abs=1e-6)
    assert clock_b["endpoints"][0]["arrival"] == pytest.approx(6.075, abs=1e-6)
    group = clock_b["groups"][0]
    assert (group["start"], group["end"]) == ("u_b.phase", "u_b.hold")
    assert group["start_origin"] == "rtl/b.v:7"
    assert group["largest_route"] == pytest.approx(4.0)
    assert (group["largest_route_from"], group["largest_route_to"]) == ("(40,10)", "(40,50)")
    assert group["route_share"] == pytest.approx(5.5 / 6.075)

    assert out["cross_clock"] == [{"from": "posedge $glbnet$clk_a", "to": "posedge $glbnet$clk_b", "endpoints": 1,
                                    "worst_delay": pytest.approx(2.275), "start": "u_a.count_TRELLIS_FF_Q",
                                    "end": "u_b.hold_TRELLIS_FF_Q"}]


def test_through_prefix(tmp_path):
    result = run(copy_case(tmp_path), "--clock", "clk_a", "--through", "u_a.next")
    assert result.returncode == 0, result.stderr
    through = json.load(open(tmp_path / "out.json"))["clocks"]["$glbnet$clk_a"]["through"]
    assert through[0]["end"] == "u_a.total_TRELLIS_FF_Q.DI"
    assert through[0]["slack"] == pytest.approx(10.0 - 2.875)
    assert [step[1] for step in through[0]["path"]][1] == "u_a.next_LUT4_Z.B"


@pytest.mark.parametrize("section", ["fmax", "critical_paths", "detailed_net_timings"])
def test_missing_report_section_fails(tmp_path, section):
    copy_case(tmp_path)
    edit(tmp_path / "report.json", lambda report: report.pop(section))
    result = run(tmp_path)
    assert result.returncode == 2
    assert section in result.stderr
    assert not os.path.exists(tmp_path / "out.json")


def test_unknown_cell_type_fails(tmp_path):
    copy_case(tmp_path)

    def add_cell(routed):
        cells = routed["modules"]["top"]["cells"]
        cells["u_a.odd"] = {"type": "SOMETHING_ELSE", "parameters": {}, "attributes": {},
                            "port_directions": {"A": "input", "Z": "output"}, "connections": {"A": [10], "Z": [30]}}
    edit(tmp_path / "routed.json", add_cell)
    result = run(tmp_path)
    assert result.returncode == 2
    assert "unknown cell type SOMETHING_ELSE" in result.stderr


def test_missing_route_delay_fails(tmp_path):
    copy_case(tmp_path)
    lines = open(tmp_path / "routes.sdf").read().splitlines()
    open(tmp_path / "routes.sdf", "w").write("\n".join(line for line in lines if "/DI " not in line) + "\n")
    result = run(tmp_path)
    assert result.returncode == 2
    assert "no SDF route delay" in result.stderr


def test_missing_sdf_fails(tmp_path):
    copy_case(tmp_path)
    os.remove(tmp_path / "routes.sdf")
    result = run(tmp_path)
    assert result.returncode == 2
    assert "SDF not found" in result.stderr


def test_mismatch_with_nextpnr_fails(tmp_path):
    copy_case(tmp_path)

    def stretch(report):
        report["critical_paths"][1]["path"][1]["delay"] += 0.5
    edit(tmp_path / "report.json", stretch)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_unknown_clock_fails(tmp_path):
    result = run(copy_case(tmp_path), "--clock", "clk_c")
    assert result.returncode == 2
    assert "clk_c" in result.stderr


def test_below_lists_passing_endpoints(tmp_path):
    result = run(copy_case(tmp_path), "--clock", "clk_a", "--below", "7.0")
    assert result.returncode == 0, result.stderr
    clock_a = json.load(open(tmp_path / "out.json"))["clocks"]["$glbnet$clk_a"]
    assert clock_a["failing_count"] == 0
    assert [(point["port"], round(point["slack"], 3)) for point in clock_a["endpoints"]] == [("LSR", 6.318)]
    assert clock_a["groups"][0]["end"] == "u_a.total"


def test_hold_slack(tmp_path):
    result = run(copy_case(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    hold = json.load(open(tmp_path / "out.json"))["hold"]
    clock_a = hold["clocks"]["$glbnet$clk_a"]
    clock_b = hold["clocks"]["$glbnet$clk_b"]

    # shortest clock-to-out 0.329, routes 0.8, 0.4 and 0.2 with two LUTs of 0.153, DI hold 0.232
    assert clock_a["worst_end_pin"] == "u_a.total_TRELLIS_FF_Q.DI"
    assert clock_a["worst_slack"] == pytest.approx(0.329 + 0.8 + 0.153 + 0.4 + 0.153 + 0.2 - 0.232, abs=1e-6)
    assert clock_a["endpoint_count"] == 2

    # routes 3.8 and 1.4 with one LUT
    assert clock_b["worst_slack"] == pytest.approx(0.329 + 3.8 + 0.153 + 1.4 - 0.232, abs=1e-6)
    assert clock_b["pass"] and clock_b["nextpnr_matched"] == 1

    assert hold["cross_clock"] == [{"from": "$glbnet$clk_a", "to": "$glbnet$clk_b", "endpoints": 1}]
    assert "hold: endpoints 2  failing 0  worst slack 1.803 ns" in result.stdout


def test_hold_mismatch_with_nextpnr_fails(tmp_path):
    copy_case(tmp_path)

    def shorten(report):
        report["detailed_net_timings"][2]["endpoints"][0]["delay"][0] -= 0.5
    edit(tmp_path / "report.json", shorten)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "1 differing" in result.stdout and "-> FAIL" in result.stdout


def test_unparsed_sdf_line_fails(tmp_path):
    copy_case(tmp_path)
    text = open(tmp_path / "routes.sdf").read().replace("(1400:1450:1500)", "(1400:1450)", 1)
    open(tmp_path / "routes.sdf", "w").write(text)
    result = run(tmp_path)
    assert result.returncode == 2
    assert "unparsed SDF line" in result.stderr


def tie_case(ties):
    sys.path.insert(0, os.path.join(ROOT, "flow"))
    from endpoint_report import acceptance
    report = {"critical_paths": [{"from": "posedge clk", "to": "posedge clk", "path": [
        {"from": {"cell": "a"}, "to": {"cell": "q30"}, "delay": 7.638}]}]}
    entry = {"worst_path": [["logic", "a.Q", "q31.D", 7.638]], "worst_ties": ties}
    acceptance(report, "clk", entry)
    return entry["acceptance"]


def test_acceptance_takes_an_equally_late_endpoint():
    assert tie_case([["a", "q31"], ["a", "q30"]])["pass"]


def test_acceptance_refuses_another_endpoint_that_is_not_as_late():
    assert not tie_case([["a", "q31"]])["pass"]
