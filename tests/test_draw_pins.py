"""Checks of flow/scripts/draw_pins.py on a small hand-made GDS."""

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "scripts" / "draw_pins.py"
# The script needs the klayout module, which PYTHON_EXE has.
PYTHON = os.environ.get("PYTHON_EXE", sys.executable)

TECH_LEF = """LAYER M4
  TYPE ROUTING ;
  SPACING 0.024 ;
END M4
"""

# One M4 pin (40/251, label 40/2) at the west edge. The wire (40/0) stops
# short of the edge, as the router's does, or covers the whole pin.
LAYOUT = """
import sys
import klayout.db as db

path, wire = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("moorhen_det")
top.shapes(layout.layer(40, 251)).insert(db.Box(0, 0, 192, 24))
top.shapes(layout.layer(40, 2)).insert(db.Text("lane_i_la0[0]", 96, 12))
if wire == "short":
    top.shapes(layout.layer(40, 0)).insert(db.Box(30, 0, 2000, 24))
elif wire == "full":
    top.shapes(layout.layer(40, 0)).insert(db.Box(0, 0, 2000, 24))
elif wire == "close":
    top.shapes(layout.layer(40, 0)).insert(db.Box(0, 0, 2000, 24))
    top.shapes(layout.layer(40, 0)).insert(db.Box(0, 34, 2000, 58))
elif wire == "no pin":
    layout.clear_layer(layout.layer(40, 251))
    top.shapes(layout.layer(40, 0)).insert(db.Box(0, 0, 2000, 24))
layout.write(path)
"""


def make_gds(folder, wire):
    path = folder / f"{wire.replace(' ', '_')}.gds"
    subprocess.run([PYTHON, "-c", LAYOUT, str(path), wire], check=True)
    return path


def run(*arguments):
    return subprocess.run([PYTHON, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)


def tech_lef(folder):
    path = folder / "tech.lef"
    path.write_text(TECH_LEF)
    return path


def test_unpinned_stream_fails_check(tmp_path):
    result = run("--check", make_gds(tmp_path, "short"), tech_lef(tmp_path))
    assert result.returncode == 1
    assert "FAIL M4 lane_i_la0[0] has no drawn metal over all of its shape" in result.stdout
    assert "0 of 1 pin shapes drawn" in result.stdout


def test_drawn_stream_passes_check(tmp_path):
    lef = tech_lef(tmp_path)
    pinned = tmp_path / "pinned.gds"
    drawn = run(make_gds(tmp_path, "short"), pinned, lef)
    assert drawn.returncode == 0, drawn.stdout
    assert "1 of 1 pin shapes drawn onto their metal" in drawn.stdout
    checked = run("--check", pinned, lef)
    assert checked.returncode == 0, checked.stdout
    assert "draw_pins: 1 of 1 pin shapes drawn" in checked.stdout


def test_wire_over_whole_pin_passes_check(tmp_path):
    result = run("--check", make_gds(tmp_path, "full"), tech_lef(tmp_path))
    assert result.returncode == 0, result.stdout


def test_unwired_pin_is_drawn(tmp_path):
    lef = tech_lef(tmp_path)
    assert run("--check", make_gds(tmp_path, "none"), lef).returncode == 1
    pinned = tmp_path / "pinned.gds"
    drawn = run(make_gds(tmp_path, "none"), pinned, lef)
    assert drawn.returncode == 0, drawn.stdout
    assert "no wire at 1 pins: M4 lane_i_la0[0]" in drawn.stdout
    assert run("--check", pinned, lef).returncode == 0


def test_shape_too_close_fails(tmp_path):
    lef = tech_lef(tmp_path)
    result = run("--check", make_gds(tmp_path, "close"), lef)
    assert result.returncode == 1
    assert "closer than 0.024 um" in result.stdout
    pinned = tmp_path / "pinned.gds"
    assert run(make_gds(tmp_path, "close"), pinned, lef).returncode == 1
    assert not pinned.exists()


def test_stream_without_pins_fails(tmp_path):
    result = run("--check", make_gds(tmp_path, "no pin"), tech_lef(tmp_path))
    assert result.returncode == 1
    assert "no pin shapes on datatype 251" in result.stdout


def test_missing_stream_fails(tmp_path):
    result = run("--check", tmp_path / "absent.gds", tech_lef(tmp_path))
    assert result.returncode != 0
