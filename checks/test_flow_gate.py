import json
import os
import subprocess
import sys

HERE = os.path.dirname(__file__)


def gate(tmp_path, metrics, pending):
    (tmp_path / "metrics.json").write_text(json.dumps(metrics))
    (tmp_path / "pending").write_text(pending)
    return subprocess.run([sys.executable, os.path.join(HERE, "flow_gate.py"), "toy", str(tmp_path / "metrics.json"),
                           "--pending", str(tmp_path / "pending")], capture_output=True, text=True)


def test_met_passes(tmp_path):
    assert gate(tmp_path, {"stage": "place", "wns_ps": 3.0}, "").returncode == 0


def test_negative_slack_fails(tmp_path):
    result = gate(tmp_path, {"stage": "place", "wns_ps": -3.0}, "")
    assert result.returncode == 1 and "negative setup slack" in result.stdout


def test_listed_slack_passes(tmp_path):
    assert gate(tmp_path, {"stage": "place", "wns_ps": -3.0}, "toy:slack   3 ps short\n").returncode == 0


def test_overflow_fails_even_with_slack_listed(tmp_path):
    result = gate(tmp_path, {"stage": "route", "wns_ps": -3.0, "overflow": 4}, "toy:slack   short\n")
    assert result.returncode == 1 and "overflow" in result.stdout


def test_listed_overflow_passes(tmp_path):
    result = gate(tmp_path, {"stage": "route", "wns_ps": 1.0, "overflow": 1}, "toy_global_route   one track\n")
    assert result.returncode == 0 and "listed" in result.stdout


def test_missing_metrics_fails(tmp_path):
    result = subprocess.run([sys.executable, os.path.join(HERE, "flow_gate.py"), "toy", str(tmp_path / "none.json")],
                            capture_output=True, text=True)
    assert result.returncode == 1
