"""flow/view_arcs.py on a small view: what it mends, and that it stops on figures that do not fit."""
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "view_arcs.py"

VIEW = """library (lb_port_ss) {
  time_unit : "1ps";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000,  5.76000");
  }

  cell ("lb_port") {
    pin("a") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("70.00000");
        }
        fall_constraint(scalar) {
          values("71.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-40.00000");
        }
        fall_constraint(scalar) {
          values("-30.00000");
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("100.00000,110.00000,130.00000");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("10.00000,20.00000,40.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("90.00000,100.00000,120.00000");
        }
        fall_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("10.00000,20.00000,40.00000");
        }
      }
    }
  }
}
"""

FIGURES = """# 1 data inputs, 1 outputs, clock ports clk, slews 5 40 ps
check a clk setup rise 5 10.0
check a clk setup rise 40 30.0
check a clk setup fall 5 11.0
check a clk setup fall 40 31.0
check a clk hold rise 5 4.0
check a clk hold rise 40 -6.0
check a clk hold fall 5 3.0
check a clk hold fall 40 -7.0
out q clk rise 118.0 104.0 5.0000
out q clk fall 108.0 95.0 5.0000
"""


def run(tmp_path, view=VIEW, figures=FIGURES, change="latest"):
    lib, arcs = tmp_path / "v.lib", tmp_path / "v.arcs"
    lib.write_text(view)
    arcs.write_text(figures)
    done = subprocess.run([sys.executable, str(SCRIPT), str(lib), str(arcs), change], capture_output=True, text=True)
    return done, lib.read_text()


def values(text, pin, kind, group):
    body = text[text.index(f'pin("{pin}")'):]
    found = re.findall(group + r'\([^)]*\)\s*\{\s*(?:index_1\("[^"]*"\);\s*)?values\("([^"]*)"\)', body)
    return [[float(v) for v in row.replace(",", " ").split()] for row in found]


def test_checks_become_tables_over_the_data_slew(tmp_path):
    done, text = run(tmp_path)
    assert done.returncode == 0, done.stderr
    assert 'index_1("5.00000, 40.00000")' in text
    setup_rise = values(text, "a", "setup", "rise_constraint")
    assert [-30.0, -10.0] in setup_rise
    assert [74.0, 64.0] in values(text, "a", "hold", "fall_constraint")


def test_outputs_give_the_measured_latest_or_earliest_arrival(tmp_path):
    # At 5 fF the written table reads 110 + 20 * 2.12 / 2.88 = 124.72; the latest is 118, the earliest 104.
    written = 110.0 + 20.0 * (5.0 - 2.88) / 2.88
    for change, arrival in (("latest", 118.0), ("earliest", 104.0)):
        done, text = run(tmp_path, change=change)
        assert done.returncode == 0, done.stderr
        (rise,) = values(text, "q", "", "cell_rise")
        assert rise == pytest.approx([v + arrival - written for v in (100.0, 110.0, 130.0)], abs=1e-4)
        assert text.count("timing_type : rising_edge") == 1


def test_a_check_without_figures_stops_it(tmp_path):
    figures = "\n".join(line for line in FIGURES.splitlines() if "hold fall" not in line) + "\n"
    done, text = run(tmp_path, figures=figures)
    assert done.returncode != 0
    assert "no figure" in done.stderr
    assert text == VIEW


def test_an_unparsed_line_stops_it(tmp_path):
    done, _ = run(tmp_path, figures=FIGURES + "check a clk setup\n")
    assert done.returncode != 0
    assert "unparsed line" in done.stderr


def test_a_figure_for_a_pin_that_the_view_lacks_stops_it(tmp_path):
    extra = "".join(f"check b clk setup rise {s} 1.0\n" for s in (5, 40))
    done, _ = run(tmp_path, figures=FIGURES + extra)
    assert done.returncode != 0
    assert "view lacks" in done.stderr


def test_a_mended_view_is_not_mended_again(tmp_path):
    done, text = run(tmp_path)
    assert done.returncode == 0
    again, _ = run(tmp_path, view=text)
    assert again.returncode != 0
    assert "mended already" in again.stderr
