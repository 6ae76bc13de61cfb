import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CORE = "$glbnet$core_clk"
SDRAM = "$glbnet$sdram_clk"
WORD = "$glbnet$word_clk"
USB = "$glbnet$usb_clk$TRELLIS_IO_IN"
REF = "$glbnet$clk_ref$TRELLIS_IO_IN"

IDLE_SYNC = "u_bridge.u_idle_sync.meta_TRELLIS_FF_Q"


def connection(source, target, from_clock, to_clock, delay, pin="M", kind="data", levels=0,
               from_file="cdc_sync.v", to_file="cdc_sync.v", sources=1):
    return {"from": source, "to": target, "from_clock": from_clock, "to_clock": to_clock, "pin": pin,
            "kind": kind, "from_file": from_file, "to_file": to_file, "delay_ns": delay,
            "levels": levels, "sources": sources}


# ROUTED CROSSINGS OF A CLEAN RUN
def clean_connections():
    return [
        connection("u_capture.u_link.u_near0.write_gray_TRELLIS_FF_Q",
                   "u_capture.u_link.u_near0.u_write_sync.meta_TRELLIS_FF_Q", WORD, SDRAM, 3.104,
                   from_file="cdc_async_fifo.v", to_file="cdc_sync.v"),
        connection("u_capture.u_replay0.read_gray_TRELLIS_FF_Q",
                   "u_capture.u_replay0.u_read_sync.meta_TRELLIS_FF_Q", CORE, SDRAM, 4.412,
                   from_file="cdc_async_fifo.v"),
        connection("u_capture.replay_active_TRELLIS_FF_Q", "u_capture.u_active_sync.meta_TRELLIS_FF_Q",
                   SDRAM, CORE, 6.027, from_file="capture_replay.v"),
        connection("u_regbank.u_lvds_cdc.request_TRELLIS_FF_Q", "u_align.u_reg_cdc.u_request_sync.meta_TRELLIS_FF_Q",
                   CORE, WORD, 8.233, from_file="reg_cdc.v"),
        connection("u_align.trained_TRELLIS_FF_Q", "u_regbank.u_trained_sync.meta_TRELLIS_FF_Q",
                   WORD, CORE, 5.560, from_file="lvds_align.v"),
        connection("u_bridge.u_command_fifo.write_gray_TRELLIS_FF_Q",
                   "u_bridge.u_command_fifo.u_write_sync.meta_TRELLIS_FF_Q", USB, CORE, 7.315,
                   from_file="cdc_async_fifo.v"),
        connection("u_results.u_fifo.write_gray_TRELLIS_FF_Q", "u_results.u_fifo.u_write_sync.meta_TRELLIS_FF_Q",
                   CORE, USB, 9.871, from_file="cdc_async_fifo.v"),
        connection("u_reset.request_TRELLIS_FF_Q", "u_reset.u_request_sync.meta_TRELLIS_FF_Q",
                   CORE, REF, 11.640, from_file="reset_ctrl.v"),
        connection("u_reset.core_assert_TRELLIS_FF_Q", "u_reset.u_core_sync.meta_TRELLIS_FF_Q",
                   REF, CORE, 12.305, pin="LSR", kind="async_reset", from_file="reset_ctrl.v",
                   to_file="reset_sync.v"),
        connection("u_reset.sdram_assert_TRELLIS_FF_Q", "u_capture.u_near_stage.stage_TRELLIS_FF_Q",
                   REF, SDRAM, 5.160, pin="LSR", kind="async_reset", levels=1, from_file="reset_ctrl.v",
                   to_file="reset_stage.v"),
    ]


def write_list(path, connections, **fields):
    document = {"lut_delay_ns": 0.45, "connections": connections}
    document.update(fields)
    json.dump(document, open(path, "w"), indent=1)
    return path


def check(*paths):
    return subprocess.run([sys.executable, os.path.join(ROOT, "flow/check_crossings.py")] + [str(p) for p in paths],
                          capture_output=True, text=True)


def passes(result):
    return result.returncode == 0


# A failure must be the check's own verdict, not a crash on the input.
def fails(result):
    return result.returncode == 1 and "Traceback" not in result.stderr


def run_with(tmp_path, *extra):
    return check(write_list(tmp_path / "crossings.json", clean_connections() + list(extra)))


def test_clean_list_passes(tmp_path):
    result = check(write_list(tmp_path / "crossings.json", clean_connections()))
    assert passes(result), result.stdout + result.stderr


def test_several_clean_lists_pass(tmp_path):
    first = write_list(tmp_path / "seed1.json", clean_connections())
    second = write_list(tmp_path / "seed2.json", clean_connections()[3:])
    result = check(first, second)
    assert passes(result), result.stdout + result.stderr


def test_one_bad_list_among_several_fails(tmp_path):
    first = write_list(tmp_path / "seed1.json", clean_connections())
    second = write_list(tmp_path / "seed2.json", [])
    result = check(first, second)
    assert fails(result), result.stdout + result.stderr


# CLOCK PAIRS
@pytest.mark.parametrize("from_clock, to_clock", [
    (USB, SDRAM),
    (SDRAM, USB),
    (WORD, USB),
    (USB, WORD),
])
def test_undocumented_clock_pair_fails(tmp_path, from_clock, to_clock):
    result = run_with(tmp_path, connection("u_a.level_TRELLIS_FF_Q", "u_b.u_level_sync.meta_TRELLIS_FF_Q",
                                           from_clock, to_clock, 2.0))
    assert fails(result), result.stdout + result.stderr


@pytest.mark.parametrize("from_clock, to_clock", [
    ("$glbnet$u_pll.clkos3", CORE),
    (CORE, "$glbnet$lvds_clk_alt"),
    ("$glbnet$sdram_pin_clk", SDRAM),
    ("$glbnet$lvds_eclk", WORD),
])
def test_unknown_clock_net_fails(tmp_path, from_clock, to_clock):
    result = run_with(tmp_path, connection("u_a.level_TRELLIS_FF_Q", "u_b.u_level_sync.meta_TRELLIS_FF_Q",
                                           from_clock, to_clock, 2.0))
    assert fails(result), result.stdout + result.stderr


# ROUTED DELAY BOUND
# The bound is the period of the faster clock: sdram_clk 7.812 ns, word_clk 9.766 ns,
# usb_clk 16.667 ns, core_clk 19.531 ns.
@pytest.mark.parametrize("from_clock, to_clock, kind, inside, over", [
    (SDRAM, CORE, "data", 7.70, 7.95),
    (CORE, SDRAM, "data", 7.70, 7.95),
    (WORD, SDRAM, "data", 7.70, 8.50),
    (CORE, WORD, "data", 9.70, 9.90),
    (WORD, CORE, "data", 9.70, 9.90),
    (USB, CORE, "data", 16.50, 16.80),
    (CORE, USB, "data", 16.50, 16.80),
    (CORE, REF, "data", 19.40, 19.70),
    (REF, SDRAM, "async_reset", 7.70, 7.95),
    (REF, CORE, "async_reset", 19.40, 19.70),
])
def test_delay_bound(tmp_path, from_clock, to_clock, kind, inside, over):
    pin = "LSR" if kind == "async_reset" else "DI"
    source_file = "reset_ctrl.v" if kind == "async_reset" else "cdc_async_fifo.v"

    def one(delay, name):
        path = write_list(tmp_path / name, clean_connections() + [
            connection("u_a.gray_TRELLIS_FF_Q", "u_b.u_gray_sync.meta_TRELLIS_FF_Q", from_clock, to_clock, delay,
                       pin=pin, kind=kind, from_file=source_file)])
        return check(path)

    result = one(inside, "inside.json")
    assert passes(result), result.stdout + result.stderr
    result = one(over, "over.json")
    assert fails(result), result.stdout + result.stderr


# ASYNCHRONOUS RESETS
@pytest.mark.parametrize("source, from_clock, to_clock, from_file, levels", [
    ("u_reset.word_assert_TRELLIS_FF_Q", REF, WORD, "reset_ctrl.v", 0),
    ("u_reset.usb_assert_TRELLIS_FF_Q", REF, USB, "reset_ctrl.v", 1),
    ("u_monitor.hold_TRELLIS_FF_Q", CORE, WORD, "lvds_clock_monitor.v", 1),
])
def test_allowed_async_reset_passes(tmp_path, source, from_clock, to_clock, from_file, levels):
    result = run_with(tmp_path, connection(source, "u_align.u_frame_reset.meta_TRELLIS_FF_Q", from_clock, to_clock,
                                           4.5, pin="LSR", kind="async_reset", levels=levels, from_file=from_file,
                                           to_file="reset_sync.v"))
    assert passes(result), result.stdout + result.stderr


@pytest.mark.parametrize("from_clock, to_clock, from_file", [
    (CORE, SDRAM, "regbank.v"),
    (CORE, SDRAM, "reset_ctrl.v"),
    (USB, CORE, "host_bridge.v"),
    (SDRAM, CORE, "capture_replay.v"),
    (REF, CORE, "regbank.v"),
    (WORD, CORE, "lvds_clock_monitor.v"),
])
def test_other_async_reset_fails(tmp_path, from_clock, to_clock, from_file):
    result = run_with(tmp_path, connection("u_a.clear_TRELLIS_FF_Q", "u_b.count_TRELLIS_FF_Q", from_clock, to_clock,
                                           4.5, pin="LSR", kind="async_reset", from_file=from_file, to_file="b.v"))
    assert fails(result), result.stdout + result.stderr


# LOGIC BEFORE A SYNCHRONIZER
@pytest.mark.parametrize("target, from_clock, to_clock, pin, levels", [
    ("u_regbank.u_status_sync.meta_TRELLIS_FF_Q", SDRAM, CORE, "M", 1),
    ("u_capture.u_active_sync.meta_TRELLIS_FF_Q", SDRAM, CORE, "M", 2),
    ("u_bridge.u_done_sync.meta_TRELLIS_FF_Q", USB, CORE, "M", 1),
    ("u_capture.u_link.u_near0.u_write_sync.meta_TRELLIS_FF_Q", WORD, SDRAM, "DI", 1),
    ("u_regbank.lvds_data_TRELLIS_FF_Q", WORD, CORE, "CE", 3),
])
def test_data_through_logic_fails(tmp_path, target, from_clock, to_clock, pin, levels):
    result = run_with(tmp_path, connection("u_a.state_TRELLIS_FF_Q", target, from_clock, to_clock, 3.0, pin=pin,
                                           levels=levels, sources=3, from_file="a.v"))
    assert fails(result), result.stdout + result.stderr


@pytest.mark.parametrize("levels", [1, 2])
def test_idle_level_through_logic_passes(tmp_path, levels):
    result = run_with(tmp_path, connection("u_bridge.u_tx.idle_TRELLIS_FF_Q", IDLE_SYNC, USB, CORE, 4.2,
                                           levels=levels, sources=2, from_file="host_tx.v"))
    assert passes(result), result.stdout + result.stderr


def test_direct_sync_reset_passes(tmp_path):
    result = run_with(tmp_path, connection("u_capture.u_underrun_sync.out_TRELLIS_FF_Q",
                                           "u_capture.u_replay0.underrun_TRELLIS_FF_Q", SDRAM, CORE, 5.0,
                                           pin="LSR", kind="sync_reset", from_file="cdc_sync.v",
                                           to_file="capture_replay.v"))
    assert passes(result), result.stdout + result.stderr


def test_sync_reset_through_logic_fails(tmp_path):
    result = run_with(tmp_path, connection("u_capture.busy_TRELLIS_FF_Q", "u_capture.u_replay0.underrun_TRELLIS_FF_Q",
                                           SDRAM, CORE, 5.0, pin="LSR", kind="sync_reset", levels=1,
                                           from_file="capture_replay.v"))
    assert fails(result), result.stdout + result.stderr


# MALFORMED LISTS
def test_empty_list_fails(tmp_path):
    result = check(write_list(tmp_path / "crossings.json", []))
    assert fails(result), result.stdout + result.stderr


def test_list_without_connections_fails(tmp_path):
    path = tmp_path / "crossings.json"
    json.dump({"lut_delay_ns": 0.45}, open(path, "w"))
    result = check(path)
    assert result.returncode == 1, result.stdout + result.stderr


@pytest.mark.parametrize("field", ["kind", "levels"])
def test_connection_without_field_fails(tmp_path, field):
    connections = clean_connections()
    del connections[2][field]
    result = check(write_list(tmp_path / "crossings.json", connections))
    assert fails(result), result.stdout + result.stderr


def test_missing_file_fails(tmp_path):
    result = check(tmp_path / "absent.json")
    assert result.returncode != 0, result.stdout + result.stderr


def test_missing_file_among_several_fails(tmp_path):
    result = check(write_list(tmp_path / "seed1.json", clean_connections()), tmp_path / "absent.json")
    assert result.returncode != 0, result.stdout + result.stderr


def test_no_argument_fails():
    assert check().returncode != 0
