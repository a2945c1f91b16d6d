import os
import subprocess
import sys

HERE = os.path.dirname(__file__)

LEF = """MACRO BLK
  SIZE 10.0 BY 10.0 ;
END BLK
MACRO INVx1_ASAP7_75t_R
  SIZE 0.162 BY 0.27 ;
END INVx1_ASAP7_75t_R
MACRO SDFHx1_ASAP7_75t_R
  SIZE 1.08 BY 0.27 ;
END SDFHx1_ASAP7_75t_R
MACRO DFFHQNx1_ASAP7_75t_R
  SIZE 1.08 BY 0.27 ;
END DFFHQNx1_ASAP7_75t_R
"""

TARGETS = """[toy]
slvt_max = 0.28
signal_layers = "M1-M7"
channel_max_um = 2.0
channel_blocks = "u_engine_*"
flop_pattern = "^(DFF|SDF)"
scan_flop_pattern = "^SDF"
[toy.pins]
north = ["n_*"]
west = ["w_*"]
[[toy.macros]]
name = "u_engine_*"
count = 2
orient = ["N"]
"""


def toy_def(pin_y, second_x, flop):
    return f"""VERSION 5.8 ;
DESIGN toy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 26000 14000 ) ;
ROW r0 site 0 0 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- u_engine_0 BLK + FIXED ( 2000 2000 ) N ;
- u_engine_1 BLK + FIXED ( {second_x} 2000 ) N ;
- u_inv INVx1_ASAP7_75t_R + PLACED ( 100 0 ) N ;
- u_reg {flop} + PLACED ( 300 0 ) N ;
END COMPONENTS
PINS 2 ;
- n_a + NET n_a + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( 0 0 ) ( 10 10 ) + PLACED ( 5000 {pin_y} ) N ;
- w_b + NET w_b + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 0 7000 ) N ;
END PINS
END DESIGN
"""


def run(tmp_path, pin_y, second_x, flop):
    (tmp_path / "toy.lef").write_text(LEF)
    (tmp_path / "targets.toml").write_text(TARGETS)
    (tmp_path / "toy.def").write_text(toy_def(pin_y, second_x, flop))
    (tmp_path / "flow.tcl").write_text("set_routing_layers -signal M1-M7 -clock M1-M7\n")
    return subprocess.run(
        [sys.executable, os.path.join(HERE, "floorplan_check.py"), "toy", str(tmp_path / "toy.def"),
         "--targets", str(tmp_path / "targets.toml"), "--lef", str(tmp_path / "toy.lef"), "--flow", str(tmp_path / "flow.tcl")],
        capture_output=True, text=True)


def test_good_floorplan_passes(tmp_path):
    result = run(tmp_path, 14000, 14000, "SDFHx1_ASAP7_75t_R")
    assert result.returncode == 0, result.stdout


def test_pin_on_wrong_edge_fails(tmp_path):
    result = run(tmp_path, 7000, 14000, "SDFHx1_ASAP7_75t_R")
    assert result.returncode == 1
    assert "pin n_a on inside" in result.stdout


def test_wide_channel_fails(tmp_path):
    result = run(tmp_path, 14000, 13000, "SDFHx1_ASAP7_75t_R")
    assert result.returncode == 1
    assert "wider than" in result.stdout


def test_flop_without_scan_fails(tmp_path):
    result = run(tmp_path, 14000, 14000, "DFFHQNx1_ASAP7_75t_R")
    assert result.returncode == 1
    assert "without scan" in result.stdout
