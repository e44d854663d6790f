# Cone diff of the LLR clip ECO on hand-written netlists
import json
import os
import random
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
SCRIPT = os.path.join(ROOT, "flow", "scripts", "eco_cone_diff.py")
LIBERTY = os.path.join(HERE, "cells.lib")

sys.path.insert(0, os.path.dirname(SCRIPT))
import eco_cone_diff  # noqa: E402


def cone_diff(tmp_path, base, patched, *options):
    out = tmp_path / "patch.json"
    undecided = tmp_path / "patch.undecided.json"
    result = subprocess.run(
        [sys.executable, SCRIPT, "--base", str(base), "--patched", str(patched),
         "--liberty", LIBERTY, "--out", str(out), *options],
        capture_output=True, text=True, timeout=50, env=dict(os.environ, TMPDIR="/tmp"))
    written = [path for path in (out, undecided) if path.exists()]
    assert len(written) <= 1
    patch = json.loads(written[0].read_text()) if written else None
    if patch is not None:
        assert (patch["status"] == "complete") == (written[0] == out)
    return result, patch


def test_finds_change_and_new_register(tmp_path):
    result, patch = cone_diff(tmp_path, os.path.join(HERE, "base.v"), os.path.join(HERE, "patched.v"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert patch["status"] == "complete"
    registers = {entry["name"]: entry for entry in patch["registers"]}
    assert sorted(registers) == ["change", "fresh"]

    # same is rebuilt from NAND and INV, and only a proof tells it equal
    assert patch["summary"]["proofs"]["sat_equal"] >= 1
    assert registers["change"]["change"] == "changed"
    assert registers["change"]["clock"] is None

    fresh = registers["fresh"]
    assert fresh["change"] == "new"
    assert fresh["clock"] == {"kind": "port", "port": "clk"}
    assert fresh["enable"] == "leaf:b"
    cells = {cell["instance"]: cell for cell in patch["cells"]}
    assert cells["eco_hold_fresh_ao"]["pins"]["Y"] == fresh["d_net"]
    assert cells["eco_hold_fresh_nor"]["pins"]["B"] == "leaf:fresh$_DFF_P_/QN"
    assert patch["leaves"]["leaf:fresh$_DFF_P_/QN"]["new"] is True
    assert all(cell["instance"].startswith("eco_") for cell in patch["cells"])
    assert patch["dead_cells"] == ["_12_"]


def parity_netlist(path, order, name):
    """One register on the parity of 16 inputs, XORed in the given order."""
    inputs = [f"x{index}" for index in range(16)]
    lines = [f"module top(clk, {', '.join(inputs)}, q);", "  input clk;"]
    lines += [f"  input {bit};" for bit in inputs] + ["  output q;"]
    previous = inputs[order[0]]
    for step, index in enumerate(order[1:]):
        lines.append(f"  wire _{step}_;")
        lines.append(f"  XOR2x2_ASAP7_75t_R _{100 + step}_ (.A({previous}), .B({inputs[index]}), .Y(_{step}_));")
        previous = f"_{step}_"
    lines.append("  wire _90_;")
    lines.append(f"  DFFHQNx1_ASAP7_75t_L \\{name}$_DFF_P_  (.CLK(clk), .D({previous}), .QN(_90_));")
    lines.append("  INVx1_ASAP7_75t_R _99_ (.A(_90_), .Y(q));")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


@pytest.fixture
def parity(tmp_path):
    base, patched = tmp_path / "base.v", tmp_path / "patched.v"
    parity_netlist(base, list(range(16)), "parity")
    parity_netlist(patched, [(7 * index) % 16 for index in range(16)], "parity")
    return base, patched


def test_reordered_cone_is_unchanged(tmp_path, parity):
    result, patch = cone_diff(tmp_path, *parity)
    assert result.returncode == 0, result.stdout + result.stderr
    assert patch["registers"] == [] and patch["cells"] == []
    assert patch["summary"]["proofs"]["sat_equal"] == 1


def test_undecided_proof_fails(tmp_path, parity):
    result, patch = cone_diff(tmp_path, *parity, "--sat-only", "--conflicts", "1")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "Result: FAIL" in result.stdout
    assert patch["status"] == "undecided"
    assert [entry["name"] for entry in patch["registers"]] == ["parity"]


def test_missing_prover_fails(tmp_path):
    result, patch = cone_diff(tmp_path, os.path.join(HERE, "base.v"), os.path.join(HERE, "patched.v"),
                              "--abc", str(tmp_path / "no-abc"))
    assert result.returncode == 2
    assert "not found" in result.stderr and patch is None


def test_unparsed_netlist_fails(tmp_path):
    broken = tmp_path / "broken.v"
    text = open(os.path.join(HERE, "patched.v")).read()
    broken.write_text(text.replace("  wire _101_;", "  wire _101_ ? ;"))
    result, patch = cone_diff(tmp_path, os.path.join(HERE, "base.v"), broken)
    assert result.returncode == 2
    assert "not understood" in result.stderr and patch is None


def test_truth_tables_compile():
    chooser = random.Random(3)
    for arity in range(6):
        for _ in range(50):
            table = chooser.getrandbits(1 << arity)
            function = eco_cone_diff.compile_table(arity, table)
            for index in range(1 << arity):
                bits = [(index >> bit) & 1 for bit in range(arity)]
                assert function(1, *bits) == (table >> index) & 1
