import json
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import top_ir  # noqa: E402
from top_ir import Unreadable  # noqa: E402

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"


def node(drop, x=1.0, y=2.0):
    return (drop, x, y)


# NODE-BY-NODE ADDITION
def test_drops_add_at_each_node():
    spread = {("a", "VDD"): node(0.002), ("b", "VDD"): node(0.004, 5.0)}
    own = {("a", "VDD"): node(0.010), ("b", "VDD"): node(0.007, 5.0)}
    assert top_ir.add_drops(spread, own) == (pytest.approx(0.012), "a", 1.0, 2.0)


def test_proxy_counts_with_its_spread_drop_alone():
    spread = {("a", "VDD"): node(0.001), ("ir_proxy_7", "VDD"): node(0.009, 3.0, 4.0)}
    own = {("a", "VDD"): node(0.005)}
    assert top_ir.add_drops(spread, own) == (0.009, "ir_proxy_7", 3.0, 4.0)


def test_own_node_missing_from_spread_fails():
    with pytest.raises(Unreadable, match="1 nodes of the own case"):
        top_ir.add_drops({("a", "VDD"): node(0.001)}, {("a", "VDD"): node(0.001), ("b", "VDD"): node(0.002)})


def test_cell_in_spread_only_fails():
    with pytest.raises(Unreadable, match="b/VDD is in the spread case only"):
        top_ir.add_drops({("a", "VDD"): node(0.001), ("b", "VDD"): node(0.002)}, {("a", "VDD"): node(0.001)})


def test_moved_node_fails():
    with pytest.raises(Unreadable, match=r"a/VDD is at \(1.0, 2.0\)"):
        top_ir.add_drops({("a", "VDD"): node(0.001)}, {("a", "VDD"): node(0.001, 1.5)})


# JUDGING
@pytest.mark.parametrize("top, partition, passed", [
    (2.0, 1.0, True),
    (1.2, 0.4, True),
    (2.1, 0.4, False),
    (1.9, 1.2, False),
])
def test_judge(top, partition, passed):
    ok, line = top_ir.judge("VSS", top, "sketch_row", partition, "x (1.000, 2.000)")
    assert ok is passed
    assert line.startswith(f"{'PASS' if passed else 'FAIL'}  VSS  top {top:.3f}% <=2%")
    assert f"sum {top + partition:.3f}% <=3%" in line


# SOLVER FILES
def test_vdd_and_vss_drops(tmp_path):
    path = tmp_path / "nodes.csv"
    path.write_text(HEADER + "u1,VDD,M1,1.0,2.0,0.616\n")
    assert top_ir.read_nodes(path, "VDD")[("u1", "VDD")] == (pytest.approx(0.014), 1.0, 2.0)
    path.write_text(HEADER + "u1,VSS,M1,1.0,2.0,0.012\n")
    assert top_ir.read_nodes(path, "VSS")[("u1", "VSS")] == (0.012, 1.0, 2.0)


@pytest.mark.parametrize("text, message", [
    (HEADER + "u1,VDD,M1,1.0,2.0\n", "line 2 not understood"),
    (HEADER + "u1,VDD,M1,1.0,2.0,nan\n", "line 2 not understood"),
    (HEADER + "u1,VDD,M1,1.0,2.0,0.62\n\n", "line 3 not understood"),
    (HEADER + "u1,VSS,M1,1.0,2.0,0.62\n", "line 2 not understood"),
    (HEADER + "u1,VDD,M1,1.0,2.0,0.62\nu1,VDD,M1,1.0,2.0,0.62\n", "given twice"),
    ("Instance,Voltage\nu1,0.62\n", "header"),
    (HEADER, "holds no node"),
])
def test_unreadable_node_file_fails(tmp_path, text, message):
    path = tmp_path / "nodes.csv"
    path.write_text(text)
    with pytest.raises(Unreadable, match=message):
        top_ir.read_nodes(path, "VDD")


def test_node_file_must_hold_the_solvers_worst(tmp_path):
    top_ir.agree({("a", "VDD"): node(0.02543)}, 0.0254, tmp_path / "nodes.csv")
    with pytest.raises(Unreadable, match="the solver's 25.400 mV"):
        top_ir.agree({("a", "VDD"): node(0.0200)}, 0.0254, tmp_path / "nodes.csv")


# SIGN-OFF REPORTS
def write_report(folder, level, name=None, **figures):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "report.json").write_text(json.dumps({"name": name or level, "top": level, "figures": figures}))
    return folder


def test_report_figures(tmp_path):
    folder = write_report(tmp_path / "row", "sketch_row", power_mw=153.0, ir_drop_pct=0.43)
    assert top_ir.read_report(folder, "sketch_row") == {"power_mw": 153.0, "ir_drop_pct": 0.43}


@pytest.mark.parametrize("figures, message", [
    ({"ir_drop_pct": 0.43}, "no power_mw figure"),
    ({"power_mw": "153", "ir_drop_pct": 0.43}, "no power_mw figure"),
    ({"power_mw": 153.0, "ir_drop_pct": True}, "no ir_drop_pct figure"),
    ({"power_mw": 0.0, "ir_drop_pct": 0.43}, "gives power_mw 0.0"),
])
def test_bad_report_fails(tmp_path, figures, message):
    folder = write_report(tmp_path / "row", "sketch_row", **figures)
    with pytest.raises(Unreadable, match=message):
        top_ir.read_report(folder, "sketch_row")


def test_eco_report_of_the_same_top(tmp_path):
    # The ECO row signs off under its own name, with the row as its top.
    folder = write_report(tmp_path / "row_eco", "sketch_row", name="sketch_row_eco", power_mw=150.0,
                          ir_drop_pct=0.44)
    assert top_ir.read_report(folder, "sketch_row") == {"power_mw": 150.0, "ir_drop_pct": 0.44}
    with pytest.raises(Unreadable, match="not a sign-off report of flow_cache"):
        top_ir.read_report(folder, "flow_cache")


def test_missing_or_other_report_fails(tmp_path):
    with pytest.raises(Unreadable, match="does not exist"):
        top_ir.read_report(tmp_path, "sketch_row")
    folder = write_report(tmp_path / "cache", "flow_cache", power_mw=86.4, ir_drop_pct=0.33)
    with pytest.raises(Unreadable, match="not a sign-off report of sketch_row"):
        top_ir.read_report(folder, "sketch_row")


# THE TOP'S INSTANCE POWERS
POWER_HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
PARTITION_LINES = "".join(f"{name}\t{name}\t0.0\t0.0\t0.0\t0.0\n"
                          for name in ("u_row0", "u_row1", "u_row2", "u_row3", "u_cache"))


def write_top_run(folder, lines, top="hhm_top"):
    (folder / "power").mkdir(parents=True, exist_ok=True)
    (folder / "report.json").write_text(json.dumps({"name": top, "top": top, "figures": {}}))
    (folder / "power" / "instances.tsv").write_text(POWER_HEADER + lines)
    return folder


def test_instance_powers_leave_the_partitions_out(tmp_path):
    folder = write_top_run(tmp_path / "top", PARTITION_LINES + "c1\tAO32x2_ASAP7_75t_R\t1e-9\t4e-10\t1e-10\t1.5e-9\n"
                           "g_entry[53].u_cell\tICGx8DC_ASAP7_75t_L\t1e-6\t0\t0\t1e-6\n")
    assert top_ir.read_instance_powers(folder) == {"c1": 1.5e-9, "g_entry[53].u_cell": 1e-6}
    path = top_ir.write_instance_powers(top_ir.read_instance_powers(folder), tmp_path / "out")
    assert path.read_text() == "c1 1.5e-09\ng_entry[53].u_cell 1e-06\n"


@pytest.mark.parametrize("lines, message", [
    (PARTITION_LINES + "c1\tINVx1\t0\t0\t0\n", "line 7 not understood"),
    (PARTITION_LINES + "c1\tINVx1\t0\t0\t0\tnan\n", "line 7 not understood"),
    (PARTITION_LINES + "c1\tINVx1\t0\t0\t0\t-1e-9\n", "line 7 not understood"),
    (PARTITION_LINES + "c1\tINVx1\t0\t0\t0\t1e-9\nc1\tINVx1\t0\t0\t0\t1e-9\n", "c1 given twice"),
    ("c1\tINVx1\t0\t0\t0\t1e-9\n", "no line for u_row0"),
    (PARTITION_LINES, "holds no instance of the top"),
])
def test_bad_instance_powers_fail(tmp_path, lines, message):
    folder = write_top_run(tmp_path / "top", lines)
    with pytest.raises(Unreadable, match=message):
        top_ir.read_instance_powers(folder)


def test_missing_or_other_top_run_fails(tmp_path):
    with pytest.raises(Unreadable, match="report.json does not exist"):
        top_ir.read_instance_powers(tmp_path)
    folder = write_top_run(tmp_path / "row", PARTITION_LINES + "c1\tINVx1\t0\t0\t0\t1e-9\n", top="sketch_row")
    with pytest.raises(Unreadable, match="not a sign-off report of hhm_top"):
        top_ir.read_instance_powers(folder)
    (folder / "report.json").write_text(json.dumps({"name": "hhm_top", "top": "hhm_top"}))
    (folder / "power" / "instances.tsv").unlink()
    with pytest.raises(Unreadable, match="instances.tsv does not exist"):
        top_ir.read_instance_powers(folder)
    (folder / "power" / "instances.tsv").write_text("instance\tpower\n")
    with pytest.raises(Unreadable, match="header"):
        top_ir.read_instance_powers(folder)


def test_name_the_solver_cannot_read_fails(tmp_path):
    with pytest.raises(Unreadable, match="can't be passed"):
        top_ir.write_instance_powers({"a{b": 1e-9}, tmp_path)


# WHOLE CHECK WITHOUT OPENROAD
def run_check(tmp_path, monkeypatch, capsys, own_drop, row_share=0.43):
    database = tmp_path / "top.odb"
    database.write_bytes(b"odb")
    write_report(tmp_path / "row", "sketch_row", power_mw=153.0, ir_drop_pct=row_share)
    write_report(tmp_path / "cache", "flow_cache", power_mw=86.4, ir_drop_pct=0.33)
    write_top_run(tmp_path / "top", PARTITION_LINES + "c1\tINVx1\t0\t0\t0\t2e-6\n")
    seen = {}

    def estimate(mode, net, db, out, powers, threads, inst_powers=None):
        seen[(mode, net)] = (powers, inst_powers)
        if mode == "spread":
            return {("c1", net): node(0.003), ("ir_proxy_1", net): node(0.008, 9.0)}, {"u_row0": 338}
        return {("c1", net): node(own_drop)}, {"u_row0": 338}

    monkeypatch.setattr(top_ir.shutil, "which", lambda name: "/usr/bin/openroad")
    monkeypatch.setattr(top_ir, "run_estimate", estimate)
    monkeypatch.setattr(sys, "argv", ["top_ir.py", "--db", str(database), "--row-signoff", str(tmp_path / "row"),
                                      "--cache-signoff", str(tmp_path / "cache"), "--top-signoff",
                                      str(tmp_path / "top"), "--out", str(tmp_path / "out")])
    status = top_ir.main()
    assert seen[("own", "VSS")][0]["u_row3"] == pytest.approx(0.153)
    assert seen[("spread", "VDD")][0]["u_cache"] == pytest.approx(0.0864)
    assert Path(seen[("own", "VDD")][1]).read_text() == "c1 2e-06\n"
    assert seen[("spread", "VDD")][1] is None
    assert sorted(seen) == [("own", "VDD"), ("own", "VSS"), ("spread", "VDD"), ("spread", "VSS")]
    return status, capsys.readouterr().out


def test_check_passes(tmp_path, monkeypatch, capsys):
    status, out = run_check(tmp_path, monkeypatch, capsys, own_drop=0.007)
    assert status == 0
    assert "PASS  VDD  top 1.587% <=2%  sketch_row 0.430%  sum 2.017% <=3%  at c1 (1.000, 2.000)" in out
    assert "PASS  VSS  top 1.587%" in out
    assert "own cells: 1 instances, 0.0020 mW at the workload" in out
    assert out.endswith("top_ir: 2 passed, 0 failed\n")


def test_check_fails_on_the_workload_drop(tmp_path, monkeypatch, capsys):
    status, out = run_check(tmp_path, monkeypatch, capsys, own_drop=0.012)
    assert status == 1
    assert "FAIL  VDD  top 2.381% <=2%" in out


def test_missing_top_run_fails(tmp_path, monkeypatch, capsys):
    database = tmp_path / "top.odb"
    database.write_bytes(b"odb")
    write_report(tmp_path / "row", "sketch_row", power_mw=153.0, ir_drop_pct=0.43)
    write_report(tmp_path / "cache", "flow_cache", power_mw=86.4, ir_drop_pct=0.33)
    monkeypatch.setattr(top_ir.shutil, "which", lambda name: "/usr/bin/openroad")
    monkeypatch.setattr(sys, "argv", ["top_ir.py", "--db", str(database), "--row-signoff", str(tmp_path / "row"),
                                      "--cache-signoff", str(tmp_path / "cache"), "--top-signoff",
                                      str(tmp_path / "none"), "--out", str(tmp_path / "out")])
    assert top_ir.main() == 1
    out = capsys.readouterr().out
    assert "FAIL  inputs  unreadable:" in out and "report.json does not exist" in out


def test_check_fails_on_the_sum(tmp_path, monkeypatch, capsys):
    status, out = run_check(tmp_path, monkeypatch, capsys, own_drop=0.007, row_share=1.6)
    assert status == 1
    assert "FAIL  VDD  top 1.587% <=2%  sketch_row 1.600%  sum 3.187% <=3%" in out
    assert out.endswith("top_ir: 0 passed, 2 failed\n")


def test_missing_database_fails(tmp_path, monkeypatch, capsys):
    monkeypatch.setattr(sys, "argv", ["top_ir.py", "--db", str(tmp_path / "none.odb")])
    assert top_ir.main() == 1
    out = capsys.readouterr().out
    assert "FAIL  inputs  unreadable:" in out and "none.odb does not exist" in out
