import argparse
import os
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import eco_cones  # noqa: E402

KIT = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/lib/NLDM"
LIBERTY = [KIT / f"asap7sc7p5t_{group}_RVT_SS_nldm_{date}" for group, date in
           (("SIMPLE", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("AO", "211120.lib.gz"),
            ("OA", "211120.lib.gz"), ("SEQ", "220123.lib"))]
FLOP = "DFFHQNx1_ASAP7_75t_R"
HOLDS = {}


# TINY UNIT
# Registers u.a[1:0], u.b[1:0] and u.sel, a select w = sel ? a : b, and two output registers: q[0] takes w[0]
# through a buffer, r takes en & w. Bit 0 of w is a net of its own (with an inverted copy into s), bit 1 is
# merged into the AND of r, so only r's input carries it. The new function swaps the select.
def flop(name, data, output):
    return f"  {FLOP} {name} (.CLK(clk), .D({data}), .QN({output}));"


def netlist(swapped=False):
    first, second = ("b", "a") if swapped else ("a", "b")
    lines = [
        "module tiny (clk, en, din, q, r, s);",
        "  input clk;", "  input en;", "  input [4:0] din;", "  output [1:0] q;", "  output [1:0] r;", "  output s;",
        "  wire qa0, qa1, qb0, qb1, qsel, a0, a1, b0, b1, sel, w0, w0buf, nw0, t1, t2, d0, d1;",
        "  wire qq0, qq1, qr0, qr1, qs;",
        flop("\\u.a[0]_reg ", "din[0]", "qa0"), flop("\\u.a[1]_reg ", "din[1]", "qa1"),
        flop("\\u.b[0]_reg ", "din[2]", "qb0"), flop("\\u.b[1]_reg ", "din[3]", "qb1"),
        flop("\\u.sel_reg ", "din[4]", "qsel"),
        "  INVx1_ASAP7_75t_R ia0 (.A(qa0), .Y(a0));", "  INVx1_ASAP7_75t_R ia1 (.A(qa1), .Y(a1));",
        "  INVx1_ASAP7_75t_R ib0 (.A(qb0), .Y(b0));", "  INVx1_ASAP7_75t_R ib1 (.A(qb1), .Y(b1));",
        "  INVx1_ASAP7_75t_R isel (.A(qsel), .Y(sel));",
        f"  AO22x1_ASAP7_75t_R mux0 (.A1(sel), .A2({first}0), .B1(qsel), .B2({second}0), .Y(w0));",
        "  BUFx2_ASAP7_75t_R buf0 (.A(w0), .Y(w0buf));",
        "  INVx1_ASAP7_75t_R inv0 (.A(w0buf), .Y(nw0));",
        "  AND2x2_ASAP7_75t_R and0 (.A(en), .B(w0), .Y(d0));",
        f"  AND3x1_ASAP7_75t_R sel1 (.A(en), .B(sel), .C({first}1), .Y(t1));",
        f"  AND3x1_ASAP7_75t_R other1 (.A(en), .B(qsel), .C({second}1), .Y(t2));",
        "  OR2x2_ASAP7_75t_R or1 (.A(t1), .B(t2), .Y(d1));",
        flop("\\q[0]_reg ", "w0buf", "qq0"), flop("\\q[1]_reg ", "din[1]", "qq1"),
        flop("\\r[0]_reg ", "d0", "qr0"), flop("\\r[1]_reg ", "d1", "qr1"),
        flop("s_reg", "nw0", "qs"),
        "  assign q = {qq1, qq0};", "  assign r = {qr1, qr0};", "  assign s = qs;",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


SPEC = """\
module eco_cut_base (input [1:0] a, input [1:0] b, input sel, input en, output [1:0] w, output [1:0] d);
  assign w = sel ? a : b;
  assign d = en ? w : 2'b00;
endmodule

module eco_cut_patch (input [1:0] a, input [1:0] b, input sel, input en, input [1:0] w, input [1:0] d,
                      output [1:0] w_next, output [1:0] d_next);
  assign w_next = sel ? b : a;
  assign d_next = en ? w_next : 2'b00;
endmodule
"""


@pytest.fixture(scope="module")
def library():
    missing = [str(path) for path in LIBERTY if not path.exists()]
    assert not missing, f"kit Liberty missing: {missing}"
    cells = eco_cones.read_liberty(LIBERTY)
    eco_cones.prepare(cells)
    return cells


def model(path, library):
    return eco_cones.Model(eco_cones.Netlist(path), library, HOLDS, [], [])


def arguments(folder, **changes):
    values = dict(liberty=[str(path) for path in LIBERTY], dont_use=["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*"],
                  period=500.0, yosys="yosys", abc="yosys-abc", abc_script=None, abc_constr=None, extra_map=None,
                  proof_seconds=60.0, base_module="eco_cut_base", patch_module="eco_cut_patch", word=["w", "d"],
                  reach=30000.0, prefix="eco_", tie_low="TIELOx1_ASAP7_75t_R", tie_high="TIEHIx1_ASAP7_75t_R",
                  select=[], input_buffer=None, input_loads=4)
    values.update(changes)
    return argparse.Namespace(**values)


@pytest.fixture
def tiny(tmp_path, library):
    start = tmp_path / "start.v"
    start.write_text(netlist())
    gold = tmp_path / "gold.v"
    gold.write_text(netlist(swapped=True))
    spec = tmp_path / "cut.sv"
    spec.write_text(SPEC)
    places = {name: (1000.0 * index, 270.0) for index, name in enumerate(eco_cones.Netlist(start).cells)}
    return tmp_path, model(start, library), model(gold, library), spec, places


def changed_endpoints(gold, start):
    gold.signatures(eco_cones.seeded)
    start.signatures(eco_cones.seeded)
    return {key for key, net in start.endpoints.items()
            if gold.signature[gold.endpoints[key]] != start.signature[net]}


def test_flop_polarity(library):
    assert not eco_cones.follows_data(library[FLOP], "QN")
    assert eco_cones.follows_data(library["DFFHQx4_ASAP7_75t_R"], "Q")
    with pytest.raises(SystemExit):
        eco_cones.follows_data(library["INVx1_ASAP7_75t_R"], "Y")


def test_register_and_port_binding(tiny):
    _, start, _, _, _ = tiny
    assert eco_cones.register_net(start, "u.", "a[1]") == ("qa1", False)
    assert eco_cones.register_net(start, "u.", "sel") == ("qsel", False)
    assert eco_cones.register_net(start, "u.", "en") == ("en", True)
    assert eco_cones.register_net(start, "u.", "q[1]") == ("qq1", False)
    with pytest.raises(SystemExit, match="no register or input port for the spec port c"):
        eco_cones.register_net(start, "u.", "c")


def test_cut_search(tiny, library):
    folder, start, _, spec, _ = tiny
    start.signatures(eco_cones.seeded)
    base = eco_cones.Model(eco_cones.synthesise([spec], "eco_cut_base", arguments(folder), folder), library, {}, [], [])
    seeds = {f"port:{port}": value for port, value in
             eco_cones.register_values(start, "u.", eco_cones.port_bits(base.netlist, "input")).items()}
    base.signatures(lambda key: seeds[key])
    ports = ["w[0]", "w[1]", "d[0]", "d[1]"]
    wanted = {port: base.signature[base.netlist.resolve(port)] for port in ports}
    # The buffered and inverted copies give way to w0, and bit 1 of w has no net of its own.
    candidates = eco_cones.function_nets(start, wanted)
    assert candidates == {"w[0]": [("w0", 0)], "d[0]": [("d0", 0)], "d[1]": [("d1", 0)]}
    new = {"w[0]": start.signature["b0"], "w[1]": start.signature["b1"]}
    new["d[0]"] = new["w[0]"] & start.signature["en"]
    new["d[1]"] = new["w[1]"] & start.signature["en"]
    # d0 takes the new value through the cut of w0, so only d1 is cut besides it.
    cut, unchanged = eco_cones.choose_cut(start, ["w", "d"], candidates, wanted, new)
    assert cut == {"w[0]": [("w0", 0)], "d[1]": [("d1", 0)]} and not unchanged
    cut, unchanged = eco_cones.choose_cut(start, ["w", "d"], candidates, wanted, {**new, "w[0]": wanted["w[0]"]})
    assert unchanged == {"w[0]"} and set(cut) == {"d[0]", "d[1]"}
    assert eco_cones.prove_cut(start, base, cut, "u.", "yosys-abc", folder, 30) == (2, 6)


def test_data_inputs_by_name(tiny):
    _, start, _, _, _ = tiny
    assert eco_cones.data_net(start, "u.", "q", 0) == "w0buf"
    assert eco_cones.data_net(start, "u.", "a", 1) == "din[1]"
    with pytest.raises(SystemExit, match="no register q bit 2"):
        eco_cones.data_net(start, "u.", "q", 2)


def test_cut_proof_fails_on_a_wrong_net(tiny, library):
    folder, start, _, spec, _ = tiny
    start.signatures(eco_cones.seeded)
    base = eco_cones.Model(eco_cones.synthesise([spec], "eco_cut_base", arguments(folder), folder), library, {}, [], [])
    with pytest.raises(SystemExit, match="differ"):
        eco_cones.prove_cut(start, base, {"w[0]": [("d0", 0)]}, "u.", "yosys-abc", folder, 30)


def test_cut_patch_is_proved(tiny, library):
    folder, start, gold, spec, places = tiny
    changed = changed_endpoints(gold, start)
    assert changed == {"q[0]_reg/D", "r[0]_reg/D", "r[1]_reg/D", "s_reg/D"}
    patch, lines = eco_cones.cut_patch(start, library, spec, "u.", places, [], arguments(folder), folder)
    assert lines[0].startswith("cut 2 bits on 2 nets")
    assert set(patch.connections) == {("buf0", "A"), ("and0", "B"), ("r[1]_reg", "D")}
    patched = eco_cones.Model(patch.apply("TIELOx1_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_R"), library, HOLDS, [], [])
    summary, failed = eco_cones.check(gold, start, patched, changed, "yosys-abc", 60)
    assert failed == [], summary
    out = folder / "patch.tcl"
    patch.write(out, "TIELOx1_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_R")
    text = out.read_text()
    assert "eco_move {buf0} A" in text and "eco_move {r[1]_reg} D" in text and "eco_remove" not in text


def test_select_cells_take_the_old_value(tiny, library):
    folder, start, gold, spec, places = tiny
    changed = changed_endpoints(gold, start)
    selects = ["AO21x1_ASAP7_75t_R", "OA21x2_ASAP7_75t_R"]
    patch, _ = eco_cones.cut_patch(start, library, spec, "u.", places, [], arguments(folder, select=selects), folder)
    cells = [(master, wiring) for master, origin, wiring, _ in patch.new_cells.values() if origin == "select"]
    assert sorted((master, wiring["A1"]) for master, wiring in cells) == [("AO21x1_ASAP7_75t_R", "d1"),
                                                                          ("AO21x1_ASAP7_75t_R", "w0")]
    patched = eco_cones.Model(patch.apply("TIELOx1_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_R"), library, HOLDS, [], [])
    summary, failed = eco_cones.check(gold, start, patched, changed, "yosys-abc", 60)
    assert failed == [], summary
    with pytest.raises(SystemExit, match="is not a select"):
        eco_cones.cut_patch(start, library, spec, "u.", places, [], arguments(folder, select=selects[::-1]), folder)


def test_input_buffers_take_the_patch_loads(tiny, library):
    folder, start, gold, spec, places = tiny
    changed = changed_endpoints(gold, start)
    options = arguments(folder, input_buffer="BUFx2_ASAP7_75t_R", input_loads=0)
    patch, lines = eco_cones.cut_patch(start, library, spec, "u.", places, [], options, folder)
    buffers = {name: wiring for name, (_, origin, wiring, _) in patch.new_cells.items() if origin == "buffer"}
    assert buffers and f"input buffers {len(buffers)}" in lines
    assert {wiring["A"] for wiring in buffers.values()} == set(patch.buffered)
    for name, (_, origin, wiring, _) in patch.new_cells.items():
        if origin not in ("buffer", "tie"):
            assert not set(wiring.values()) & set(patch.buffered), name
    patched = eco_cones.Model(patch.apply("TIELOx1_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_R"), library, HOLDS, [], [])
    summary, failed = eco_cones.check(gold, start, patched, changed, "yosys-abc", 60)
    assert failed == [], summary


def test_wrong_patch_fails_the_proof(tiny, library):
    folder, start, gold, spec, places = tiny
    changed = changed_endpoints(gold, start)
    wrong = folder / "wrong.sv"
    wrong.write_text(SPEC.replace("assign w_next = sel ? b : a;", "assign w_next = sel ? a : a;"))
    patch, _ = eco_cones.cut_patch(start, library, wrong, "u.", places, [], arguments(folder), folder)
    patched = eco_cones.Model(patch.apply("TIELOx1_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_R"), library, HOLDS, [], [])
    _, failed = eco_cones.check(gold, start, patched, changed, "yosys-abc", 60)
    assert {key for key, _ in failed} == {"q[0]_reg/D", "r[0]_reg/D", "r[1]_reg/D", "s_reg/D"}


def test_spec_without_database_nets_fails(tiny, library):
    folder, start, _, spec, places = tiny
    other = folder / "other.sv"
    other.write_text(SPEC.replace("assign w = sel ? a : b;", "assign w = a ^ b;"))
    with pytest.raises(SystemExit, match="no database net carries"):
        eco_cones.cut_patch(start, library, other, "u.", places, [], arguments(folder), folder)
