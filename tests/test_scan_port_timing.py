"""Checks of flow/scripts/scan_port_timing.py on small hand-written views."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "scripts" / "scan_port_timing.py"

LOADS = "0.5, 1, 2, 4, 8, 16, 32, 64"
SLEWS = "1, 5, 10, 20, 40, 80, 160"


def table(kind, index, values):
    return f"""        {kind}(t) {{
          index_1("{index}");
          values("{", ".join(f"{v:.4f}" for v in values)}");
        }}
"""


def view(hold, arrival):
    """A view with two scan_in pins and two scan_out pins: the hold constraint
    of scan_in[1] is `hold` at every slew, scan_out[1] arrives `arrival` at
    8 fF and 10 ps later at 16 fF, all other figures are smaller."""
    pins = []
    for bit, value in ((0, hold - 30), (1, hold)):
        pins.append(f"""    pin("scan_in[{bit}]") {{
      direction : input;
      timing() {{
        related_pin : "clk";
        timing_type : hold_rising;
{table("rise_constraint", SLEWS, [value] * 7)}{table("fall_constraint", SLEWS, [value - 5] * 7)}      }}
      timing() {{
        related_pin : "clk";
        timing_type : setup_rising;
{table("rise_constraint", SLEWS, [500.0] * 7)}{table("fall_constraint", SLEWS, [500.0] * 7)}      }}
    }}
""")
    for bit, base in ((0, arrival - 50), (1, arrival)):
        delays = [base - 8, base - 7, base - 6, base - 4, base, base + 10, base + 30, base + 70]
        pins.append(f"""    pin("scan_out[{bit}]") {{
      direction : output;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
{table("cell_rise", LOADS, delays)}{table("rise_transition", LOADS, [900.0] * 8)}{table("cell_fall", LOADS, [d - 1 for d in delays])}      }}
    }}
""")
    return "library(x) {\n  cell(moorhen_det) {\n" + "".join(pins) + "  }\n}\n"


def write_views(folder, **changes):
    for corner in ("ss", "tt", "ff"):
        (folder / f"moorhen_det_{corner}.lib").write_text(changes.get(corner, view(100.0, 400.0)))
        (folder / f"moorhen_det_{corner}_min.lib").write_text(changes.get(corner + "_min", view(120.0, 300.0)))


def run(folder):
    return subprocess.run([sys.executable, str(SCRIPT), str(folder)], capture_output=True, text=True)


def test_figures(tmp_path):
    write_views(tmp_path)
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    rows = [line.split() for line in result.stdout.splitlines() if line.split()[0] in ("SS", "TT", "FF")]
    assert len(rows) == 3
    for row in rows:
        # hold from the min view, scan_out at 10 fF: 8 fF plus a quarter of
        # the 10 ps to 16 fF; earliest from the min view (fall, one less),
        # latest from the max view (rise)
        assert row[1:4] == ["120.0", "ps", "scan_in[1]"]
        assert row[5:8] == ["251.5", "ps", "scan_out[0]"]
        assert row[9:12] == ["402.5", "ps", "scan_out[1]"]


def test_missing_hold_arc_fails(tmp_path):
    write_views(tmp_path, tt_min=view(120.0, 300.0).replace("hold_rising", "hold_falling", 1))
    result = run(tmp_path)
    assert result.returncode != 0
    assert "scan_in[0] has 0 hold arcs" in result.stderr


def test_missing_view_fails(tmp_path):
    write_views(tmp_path)
    (tmp_path / "moorhen_det_ff.lib").unlink()
    result = run(tmp_path)
    assert result.returncode != 0
    assert "FAIL ff" in result.stderr


def test_missing_scan_out_fails(tmp_path):
    write_views(tmp_path, ss=view(100.0, 400.0).replace('pin("scan_out', 'pin("other_out'))
    result = run(tmp_path)
    assert result.returncode != 0
    assert "no scan_out pins" in result.stderr
