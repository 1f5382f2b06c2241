"""The floorplan and scan check passes a tile built to the plan and fails each broken copy."""

import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "check_floorplan.py"
SKID_DEPTH = 2
DIE = (60000, 86400)


# SYNTHETIC TILE
def tile_pins():
    pins = []
    for edge, ports, y in (("north", range(0, 8), DIE[1]), ("south", range(8, 16), 0)):
        x = 500
        for bit in range(64):
            for port in ports:
                for bus in ("in_flit", "out_flit"):
                    pins.append((f"{bus}[{port * 64 + bit}]", "M3", x, y))
                    x += 20
        control = []
        for port in ports:
            control += [f"ctl_in_en[{port}]", f"ctl_xbar_valid[{port}]", f"ctl_out_load[{port}]"]
            control += [f"ctl_xbar_port[{4 * port + k}]" for k in range(4)]
            control += [f"ctl_skid_read[{SKID_DEPTH * port + k}]" for k in range(SKID_DEPTH)]
            control += [f"ctl_skid_write[{SKID_DEPTH * port + k}]" for k in range(SKID_DEPTH)]
        if edge == "south":
            control += ["clk", "scan_en", "test_mode"]
            control += [f"scan_in[{i}]" for i in range(12)] + [f"scan_out[{i}]" for i in range(12)]
        for name in control:
            pins.append((name, "M5", x, y))
            x += 20
    return pins


def write_def(path, pins, components):
    lines = ["VERSION 5.8 ;", "DESIGN xbar_tile ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;"]
    for row in range(316):
        lines.append(f"ROW ROW_{row} asap7sc7p5t 1080 {1080 + 270 * row} N DO 1074 BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master in components:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        lines.append(f"    - {escaped} {master} + PLACED ( 1000 1000 ) N ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    for name, layer, x, y in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} ( -9 -19 ) ( 9 19 ) + FIXED ( {x} {y} ) N ;")
    lines.append("END PINS")
    lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")


def flops(count=12 * 300):
    return [f"flop[{i}]" for i in range(count)]


def build(tmp_path, pins=None, masters=None, chains=None, settings=None, logic_cells=2500):
    pins = tile_pins() if pins is None else pins
    names = flops()
    components = [(name, "SDFHx1_ASAP7_75t_R") for name in names]
    components += [(f"logic[{i}]", (masters or {}).get(i, "NAND2xp5_ASAP7_75t_R")) for i in range(logic_cells)]
    write_def(tmp_path / "placed.def", pins, components)
    write_def(tmp_path / "floorplan.def", pins, [])
    if chains is None:
        chains = [names[i * 300:(i + 1) * 300] for i in range(12)]
    (tmp_path / "chains.json").write_text(json.dumps(
        {"chains": [{"length": len(chain), "flops": [[flop, 0] for flop in chain]} for chain in chains]}))
    config = settings or "export TILE_UTILIZATION = 50\nexport MAX_ROUTING_LAYER = M5\n"
    (tmp_path / "config.mk").write_text(config)
    (tmp_path / "cells.lef").write_text(
        "MACRO SDFHx1_ASAP7_75t_R\n  SIZE 1.188 BY 0.27 ;\nEND SDFHx1_ASAP7_75t_R\n"
        "MACRO NAND2xp5_ASAP7_75t_R\n  SIZE 0.162 BY 0.27 ;\nEND NAND2xp5_ASAP7_75t_R\n"
        "MACRO NAND2xp5_ASAP7_75t_SL\n  SIZE 0.162 BY 0.27 ;\nEND NAND2xp5_ASAP7_75t_SL\n")
    # Sized so that the synthesized cells fill half of the core.
    core = 316 * 1074 * 0.054 * 0.27
    count = int(core * 0.5 / (0.162 * 0.27))
    (tmp_path / "synth.v").write_text("".join(f"  NAND2xp5_ASAP7_75t_R u{i} (.A(a));\n" for i in range(count)))
    return tmp_path


def run_check(folder):
    result = subprocess.run(
        [sys.executable, str(CHECK), "--level", "tile",
         "--floorplan-def", str(folder / "floorplan.def"), "--placed-def", str(folder / "placed.def"),
         "--config", str(folder / "config.mk"), "--synth-netlist", str(folder / "synth.v"),
         "--chains", str(folder / "chains.json"), "--lef", str(folder / "cells.lef")],
        capture_output=True, text=True)
    return result.returncode, result.stdout


# CASES
def test_plan_tile_passes(tmp_path):
    code, output = run_check(build(tmp_path))
    assert code == 0, output


def test_pin_on_wrong_edge_fails(tmp_path):
    pins = [(n, l, x, 0 if n == "in_flit[3]" else y) for n, l, x, y in tile_pins()]
    code, output = run_check(build(tmp_path, pins=pins))
    assert code == 1 and "FAIL  pins.sides" in output


def test_pin_order_broken_fails(tmp_path):
    pins = tile_pins()
    a = next(i for i, p in enumerate(pins) if p[0] == "in_flit[0]")
    b = next(i for i, p in enumerate(pins) if p[0] == "in_flit[1]")
    pins[a], pins[b] = (pins[a][0], pins[a][1], pins[b][2], pins[a][3]), (pins[b][0], pins[b][1], pins[a][2], pins[b][3])
    code, output = run_check(build(tmp_path, pins=pins))
    assert code == 1 and "FAIL  pins.order_north" in output


def test_pin_on_horizontal_layer_fails(tmp_path):
    pins = [(n, "M4" if n == "clk" else l, x, y) for n, l, x, y in tile_pins()]
    code, output = run_check(build(tmp_path, pins=pins))
    assert code == 1 and "FAIL  pins.layers" in output


def test_long_chain_fails(tmp_path):
    names = flops()
    chains = [names[:401]] + [names[401 + i * 290:401 + (i + 1) * 290] for i in range(11)]
    chains[-1] += names[401 + 11 * 290:]
    code, output = run_check(build(tmp_path, chains=chains))
    assert code == 1 and "FAIL  scan.length" in output


def test_unbalanced_chains_fail(tmp_path):
    names = flops()
    chains = [names[:330], names[330:600]] + [names[600 + i * 300:900 + i * 300] for i in range(10)]
    code, output = run_check(build(tmp_path, chains=chains))
    assert code == 1 and "FAIL  scan.balance" in output


def test_flop_left_out_of_chains_fails(tmp_path):
    names = flops()
    chains = [names[i * 300:(i + 1) * 300] for i in range(12)]
    chains[0] = chains[0][:-1]
    code, output = run_check(build(tmp_path, chains=chains))
    assert code == 1 and "FAIL  scan.partition" in output


def test_slvt_share_fails(tmp_path):
    masters = {i: "NAND2xp5_ASAP7_75t_SL" for i in range(2500)}
    code, output = run_check(build(tmp_path, masters=masters))
    assert code == 1 and "FAIL  cells.slvt_share" in output


def test_wrong_top_layer_fails(tmp_path):
    config = "export TILE_UTILIZATION = 50\nexport MAX_ROUTING_LAYER = M7\n"
    code, output = run_check(build(tmp_path, settings=config))
    assert code == 1 and "FAIL  settings.top_layer" in output


def test_missing_chain_file_fails(tmp_path):
    folder = build(tmp_path)
    (folder / "chains.json").unlink()
    code, output = run_check(folder)
    assert code == 1 and "FAIL  inputs" in output


@pytest.mark.parametrize("fill", [0.40, 0.60])
def test_outline_not_at_half_utilisation_fails(tmp_path, fill):
    folder = build(tmp_path)
    core = 316 * 1074 * 0.054 * 0.27
    count = int(core * fill / (0.162 * 0.27))
    (folder / "synth.v").write_text("".join(f"  NAND2xp5_ASAP7_75t_R u{i} (.A(a));\n" for i in range(count)))
    code, output = run_check(folder)
    assert code == 1 and "FAIL  utilisation.floorplan" in output


# SYNTHETIC CORE
TILE_UM = (74.304, 79.92)
CHANNEL_UM = 11.52


def core_tile_xs(spacing):
    xs = [CHANNEL_UM]
    for gap in spacing:
        xs.append(xs[-1] + TILE_UM[0] + gap)
    return xs


def plan_spacing():
    return [0.0, 0.0, CHANNEL_UM, CHANNEL_UM, CHANNEL_UM, 0.0, 0.0]


def build_core(tmp_path, spacing):
    xs = core_tile_xs(spacing)
    width = int(round((xs[-1] + TILE_UM[0]) * 1000))
    height = int(round((TILE_UM[1] + 2 * 11.88) * 1000))
    names = [f"flop[{i}]" for i in range(10 * 360)]
    lines = ["VERSION 5.8 ;", "DESIGN xbar_core ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {width} {height} ) ;", f"COMPONENTS {8 + len(names)} ;"]
    for k, x in enumerate(xs):
        lines.append(f"    - u_tile{k} xbar_tile + FIXED ( {int(round(x * 1000))} 11880 ) N ;")
    for name in names:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        lines.append(f"    - {escaped} SDFHx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;")
    lines += ["END COMPONENTS", "PINS 0 ;", "END PINS", "END DESIGN"]
    (tmp_path / "placed.def").write_text("\n".join(lines) + "\n")
    (tmp_path / "floorplan.def").write_text("\n".join(lines) + "\n")
    chains = [names[i * 360:(i + 1) * 360] for i in range(10)]
    (tmp_path / "chains.json").write_text(json.dumps(
        {"chains": [{"length": len(chain), "flops": [[flop, 0] for flop in chain]} for chain in chains]}))
    (tmp_path / "config.mk").write_text("export MAX_ROUTING_LAYER = M7\n")
    (tmp_path / "cells.lef").write_text(
        "MACRO SDFHx1_ASAP7_75t_R\n  SIZE 1.188 BY 0.27 ;\nEND SDFHx1_ASAP7_75t_R\n"
        f"MACRO xbar_tile\n  SIZE {TILE_UM[0]} BY {TILE_UM[1]} ;\nEND xbar_tile\n")
    (tmp_path / "synth.v").write_text("")
    return tmp_path


def run_core_check(folder):
    result = subprocess.run(
        [sys.executable, str(CHECK), "--level", "core",
         "--floorplan-def", str(folder / "floorplan.def"), "--placed-def", str(folder / "placed.def"),
         "--config", str(folder / "config.mk"), "--synth-netlist", str(folder / "synth.v"),
         "--chains", str(folder / "chains.json"), "--lef", str(folder / "cells.lef")],
        capture_output=True, text=True)
    return result.returncode, result.stdout


def test_plan_core_passes(tmp_path):
    code, output = run_core_check(build_core(tmp_path, plan_spacing()))
    assert code == 0, output
    assert "inner_west 11.52 um" in output and "inner_east 11.52 um" in output


def test_gap_outside_inner_channels_fails(tmp_path):
    spacing = plan_spacing()
    spacing[0] = 3.0
    code, output = run_core_check(build_core(tmp_path, spacing))
    assert code == 1 and "FAIL  channels.tile_gaps" in output


def test_channel_beside_other_tile_fails(tmp_path):
    spacing = plan_spacing()
    spacing[1], spacing[2] = CHANNEL_UM, 0.0
    code, output = run_core_check(build_core(tmp_path, spacing))
    assert code == 1 and "FAIL  channels.tile_gaps" in output


def test_wide_inner_channel_fails(tmp_path):
    spacing = plan_spacing()
    spacing[4] = 12.5
    code, output = run_core_check(build_core(tmp_path, spacing))
    assert code == 1 and "FAIL  channels.width" in output
