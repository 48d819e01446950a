import json
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import eco_changes  # noqa: E402

HEADER = """\
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 4000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 700 BY 1 STEP 54 0 ;
"""

PINS = """\
PINS 2 ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 0 1000 ) E ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 40000 1000 ) W ;
END PINS
"""

CHAIN = 36


# TINY ROW
# A chain of 36 buffers from din to dout, four inverters loading the chain's first net, a tap and two fillers:
# 40 counted instances, so each change is 2.5%.
def base_cells():
    cells = {f"buf{index}": ("BUFx2_ASAP7_75t_R", f"+ PLACED ( {1000 * index} 270 ) N") for index in range(CHAIN)}
    cells.update({f"load{index}": ("INVx1_ASAP7_75t_R", f"+ PLACED ( {1000 * index} 540 ) FS")
                  for index in range(4)})
    cells["TAP_0"] = ("TAPCELL_ASAP7_75t_L", "+ SOURCE DIST + FIXED ( 0 0 ) N")
    cells["FILLER_0"] = ("FILLER_ASAP7_75t_R", "+ SOURCE DIST + PLACED ( 216 0 ) N")
    cells["FILLER_1"] = ("FILLERxp5_ASAP7_75t_R", "+ SOURCE DIST + PLACED ( 270 0 ) N")
    return cells


def base_nets():
    nets = {"din": [("PIN", "din"), ("buf0", "A")]}
    for index in range(CHAIN - 1):
        nets[f"n{index}"] = [(f"buf{index}", "Y"), (f"buf{index + 1}", "A")]
    nets["n0"] += [(f"load{index}", "A") for index in range(4)]
    nets["dout"] = [(f"buf{CHAIN - 1}", "Y"), ("PIN", "dout")]
    return nets


def write_def(path, cells, nets):
    lines = [HEADER.rstrip("\n"), f"COMPONENTS {len(cells)} ;"]
    lines += [f"    - {name} {master} {place} ;" for name, (master, place) in cells.items()]
    lines += ["END COMPONENTS", PINS.rstrip("\n"), f"NETS {len(nets)} ;"]
    for name, pins in nets.items():
        lines.append(f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins) + " + USE SIGNAL")
        lines.append("      + ROUTED M2 ( 100 200 ) ( 900 * )")
        lines.append("      NEW M1 ( 100 200 ) VIA12 ;")
    lines += ["END NETS", "END DESIGN", ""]
    path.write_text("\n".join(lines))
    return path


@pytest.fixture
def base(tmp_path):
    return write_def(tmp_path / "base.def", base_cells(), base_nets())


def counts(base, eco):
    changes, total, physical = eco_changes.compare(eco_changes.read_def(base), eco_changes.read_def(eco),
                                                   eco_changes.PHYSICAL_ONLY)
    assert total == 40
    return {kind: names for kind, names in changes.items() if names}


def run(monkeypatch, capsys, *arguments):
    monkeypatch.setattr(sys, "argv", ["eco_changes.py", *arguments])
    status = eco_changes.main()
    return status, capsys.readouterr().out


# PASS
def test_same_layout_passes(base, monkeypatch, capsys):
    status, out = run(monkeypatch, capsys, "--base", str(base), "--eco", str(base))
    assert status == 0
    assert "PASS eco_share 0.000% <5%  0 of 40 instances of tiny changed" in out
    assert "3 in the base, 3 in the ECO" in out


def test_renamed_nets_are_no_change(base, tmp_path):
    nets = {f"eco_{name}": pins for name, pins in base_nets().items()}
    assert counts(base, write_def(tmp_path / "eco.def", base_cells(), nets)) == {}


def test_physical_only_cells_are_ignored(base, tmp_path):
    cells = base_cells()
    del cells["FILLER_0"]
    cells["TAP_1"] = ("TAPCELL_ASAP7_75t_L", "+ SOURCE DIST + FIXED ( 20000 0 ) N")
    cells["DECAP_0"] = ("DECAPx2_ASAP7_75t_R", "+ SOURCE DIST + PLACED ( 21000 0 ) N")
    assert counts(base, write_def(tmp_path / "eco.def", cells, base_nets())) == {}


# EACH KIND
def test_added_load_flags_only_the_new_cell(base, tmp_path):
    cells = base_cells()
    cells["load4"] = ("INVx1_ASAP7_75t_R", "+ PLACED ( 5000 540 ) FS")
    nets = base_nets()
    nets["n0"].append(("load4", "A"))
    assert counts(base, write_def(tmp_path / "eco.def", cells, nets)) == {"added": ["load4"]}


def test_removed_load(base, tmp_path):
    cells = base_cells()
    del cells["load3"]
    nets = base_nets()
    nets["n0"].remove(("load3", "A"))
    assert counts(base, write_def(tmp_path / "eco.def", cells, nets)) == {"removed": ["load3"]}


def test_resized(base, tmp_path):
    cells = base_cells()
    cells["buf5"] = ("BUFx4f_ASAP7_75t_R", cells["buf5"][1])
    assert counts(base, write_def(tmp_path / "eco.def", cells, base_nets())) == {"resized": ["buf5"]}


def test_moved_pin_flags_its_own_cell(base, tmp_path):
    nets = base_nets()
    nets["n0"].remove(("load2", "A"))
    nets["n9"].append(("load2", "A"))
    assert counts(base, write_def(tmp_path / "eco.def", base_cells(), nets)) == {"reconnected": ["load2"]}


def test_inserted_buffer_flags_the_smaller_side(base, tmp_path):
    cells = base_cells()
    cells["eco_buf"] = ("BUFx2_ASAP7_75t_R", "+ PLACED ( 500 540 ) N")
    nets = base_nets()
    nets["n0"] = [("eco_buf", "Y"), ("buf1", "A")] + [(f"load{index}", "A") for index in range(4)]
    nets["eco_net"] = [("buf0", "Y"), ("eco_buf", "A")]
    assert counts(base, write_def(tmp_path / "eco.def", cells, nets)) == {"added": ["eco_buf"],
                                                                        "reconnected": ["buf0"]}


def test_spare_taken_into_use(tmp_path):
    cells = base_cells()
    cells["spare_0"] = ("NAND2x1_ASAP7_75t_R", "+ PLACED ( 30000 810 ) N")
    cells["spare_0_tie"] = ("TIELOx1_ASAP7_75t_L", "+ PLACED ( 30378 810 ) N")
    del cells["load2"], cells["load3"]
    nets = base_nets()
    nets["n0"] = nets["n0"][:4]
    nets["spare_0_low"] = [("spare_0_tie", "L"), ("spare_0", "A"), ("spare_0", "B")]
    base = write_def(tmp_path / "base.def", cells, nets)
    nets["spare_0_low"] = [("spare_0_tie", "L"), ("spare_0", "B")]
    nets["n7"].append(("spare_0", "A"))
    nets["n20"].append(("spare_0", "Y"))
    assert counts(base, write_def(tmp_path / "eco.def", cells, nets)) == {"reconnected": ["spare_0"]}


def test_moved_cell(base, tmp_path):
    cells = base_cells()
    cells["buf3"] = ("BUFx2_ASAP7_75t_R", "+ PLACED ( 3054 270 ) N")
    assert counts(base, write_def(tmp_path / "eco.def", cells, base_nets())) == {"moved": ["buf3"]}


# LIMIT
def test_share_below_limit_passes(base, tmp_path, monkeypatch, capsys):
    cells = base_cells()
    cells["buf5"] = ("BUFx4f_ASAP7_75t_R", cells["buf5"][1])
    eco = write_def(tmp_path / "eco.def", cells, base_nets())
    status, out = run(monkeypatch, capsys, "--base", str(base), "--eco", str(eco), "--json", str(tmp_path / "s.json"))
    assert status == 0
    assert "PASS eco_share 2.500% <5%" in out
    summary = json.loads((tmp_path / "s.json").read_text())
    assert summary["passed"] and summary["instances"]["resized"] == ["buf5"]


def test_share_at_limit_fails(base, tmp_path, monkeypatch, capsys):
    cells = base_cells()
    cells["buf5"] = ("BUFx4f_ASAP7_75t_R", cells["buf5"][1])
    cells["buf6"] = ("BUFx4f_ASAP7_75t_R", cells["buf6"][1])
    eco = write_def(tmp_path / "eco.def", cells, base_nets())
    status, out = run(monkeypatch, capsys, "--base", str(base), "--eco", str(eco), "--json", str(tmp_path / "s.json"))
    assert status == 1
    assert "FAIL eco_share 5.000% <5%  2 of 40 instances" in out
    assert not json.loads((tmp_path / "s.json").read_text())["passed"]
    assert run(monkeypatch, capsys, "--base", str(base), "--eco", str(eco), "--limit", "6")[0] == 0


# UNREADABLE INPUTS
def unreadable(monkeypatch, capsys, base, eco):
    status, out = run(monkeypatch, capsys, "--base", str(base), "--eco", str(eco))
    assert status == 1
    assert "FAIL inputs - -  unreadable:" in out
    return out


def edited(base, tmp_path, old, new):
    text = base.read_text()
    assert old in text
    return write_text(tmp_path / "eco.def", text.replace(old, new, 1))


def write_text(path, text):
    path.write_text(text)
    return path


def test_missing_file(base, tmp_path, monkeypatch, capsys):
    assert "does not exist" in unreadable(monkeypatch, capsys, base, tmp_path / "none.def")


def test_empty_file(base, tmp_path, monkeypatch, capsys):
    assert "no END DESIGN" in unreadable(monkeypatch, capsys, base, write_text(tmp_path / "eco.def", ""))


def test_empty_design(tmp_path, monkeypatch, capsys):
    empty = write_def(tmp_path / "empty.def", {}, {})
    assert "holds no counted instance" in unreadable(monkeypatch, capsys, empty, empty)


def test_only_physical_cells(tmp_path, monkeypatch, capsys):
    cells = {name: cell for name, cell in base_cells().items() if name.startswith(("TAP", "FILLER"))}
    physical = write_def(tmp_path / "physical.def", cells, {})
    assert "holds no counted instance" in unreadable(monkeypatch, capsys, physical, physical)


def test_stray_line_in_components(base, tmp_path, monkeypatch, capsys):
    eco = edited(base, tmp_path, "    - buf7 ", "    buf7 moved by hand ;\n    - buf7 ")
    assert "line 16: component not understood" in unreadable(monkeypatch, capsys, base, eco)


def test_unknown_component_keyword(base, tmp_path, monkeypatch, capsys):
    eco = edited(base, tmp_path, "( 7000 270 ) N ;", "( 7000 270 ) N + SPARE ;")
    assert "keyword SPARE not understood in component buf7" in unreadable(monkeypatch, capsys, base, eco)


def test_bad_orientation(base, tmp_path, monkeypatch, capsys):
    eco = edited(base, tmp_path, "( 7000 270 ) N ;", "( 7000 270 ) R0 ;")
    assert "placement of component buf7" in unreadable(monkeypatch, capsys, base, eco)


def test_open_connection(base, tmp_path, monkeypatch, capsys):
    eco = edited(base, tmp_path, "( buf3 Y )", "( buf3 Y")
    assert "connection of net n3 not understood" in unreadable(monkeypatch, capsys, base, eco)


def test_unknown_net_keyword(base, tmp_path, monkeypatch, capsys):
    eco = edited(base, tmp_path, "( buf4 A ) + USE SIGNAL", "( buf4 A ) + SUBNET extra ( buf9 A )")
    assert "+ SUBNET not understood in net n3" in unreadable(monkeypatch, capsys, base, eco)


def test_net_to_unknown_cell(base, tmp_path, monkeypatch, capsys):
    eco = edited(base, tmp_path, "( buf4 A )", "( buf99 A )")
    assert "names buf99, which is not a component" in unreadable(monkeypatch, capsys, base, eco)


def test_count_differs_from_header(base, tmp_path, monkeypatch, capsys):
    eco = edited(base, tmp_path, "COMPONENTS 43 ;", "COMPONENTS 44 ;")
    assert "COMPONENTS declares 44 and holds 43" in unreadable(monkeypatch, capsys, base, eco)


def test_truncated_file(base, tmp_path, monkeypatch, capsys):
    text = base.read_text()
    eco = write_text(tmp_path / "eco.def", text[:text.index("    - n20 ")])
    assert "ends inside NETS" in unreadable(monkeypatch, capsys, base, eco)


def test_unknown_statement(base, tmp_path, monkeypatch, capsys):
    eco = edited(base, tmp_path, "END DESIGN", "SPARES 0 ;\nEND DESIGN")
    assert "SPARES 0 ; not understood" in unreadable(monkeypatch, capsys, base, eco)


def test_other_design(base, tmp_path, monkeypatch, capsys):
    eco = edited(base, tmp_path, "DESIGN tiny ;", "DESIGN other ;")
    assert "the base is design tiny and the ECO other" in unreadable(monkeypatch, capsys, base, eco)
