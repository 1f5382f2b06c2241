import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "write_chain_definitions.py"


def chains(design, ports, length):
    return {
        "design": design,
        "chains": [{"scan_in": f"scan_in[{port}]", "scan_out": f"scan_out[{port}]", "length": length,
                    "scan_out_parity": port % 2, "flops": [[f"reg_{port}_{k}", k % 2] for k in range(length)]}
                   for port in ports],
    }


def run(tmp_path, tile, core):
    (tmp_path / "tile.json").write_text(json.dumps(tile))
    (tmp_path / "core.json").write_text(json.dumps(core))
    return subprocess.run([sys.executable, str(SCRIPT), "--tile-chains", str(tmp_path / "tile.json"),
                           "--core-chains", str(tmp_path / "core.json"), "--output", str(tmp_path / "out.txt")],
                          capture_output=True, text=True)


def test_all_chains_written(tmp_path):
    result = run(tmp_path, chains("xbar_tile", range(12), 3), chains("xbar_core", range(96, 106), 2))
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "out.txt").read_text()
    assert "106 chains" in result.stdout
    assert "  100  scan_in[100]  scan_out[100]  top            0       2" in text
    assert "u_tile7/reg_11_2" in text
    assert "   95  scan_in[95]   scan_out[95]   u_tile7        3       3" in text


def test_length_mismatch_fails(tmp_path):
    tile = chains("xbar_tile", range(12), 3)
    tile["chains"][4]["length"] = 4
    result = run(tmp_path, tile, chains("xbar_core", range(96, 106), 2))
    assert result.returncode == 1
    assert "lists 3 flops" in result.stderr


def test_missing_top_chain_fails(tmp_path):
    result = run(tmp_path, chains("xbar_tile", range(12), 3), chains("xbar_core", range(96, 105), 2))
    assert result.returncode == 1
    assert "9 chains, expected 10" in result.stderr
