# ============================================================================
# test_usercode.py
# Bitstream pack step and its USERCODE check
# ============================================================================
import pathlib
import shutil
import subprocess

import pytest

ROOT    = pathlib.Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / "scripts"
DESIGN  = ROOT / "tests/cases/usercode_design.v"
TOOLS   = ["yosys", "nextpnr-ecp5", "ecppack", "ecpunpack"]


def run(command, cwd):
    return subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=600)


@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    assert not missing, f"tools not found: {missing}"
    folder = tmp_path_factory.mktemp("pack")
    synthesis = run(["yosys", "-q", "-p", f"synth_ecp5 -top usercode_design -json design.json", str(DESIGN)], folder)
    assert synthesis.returncode == 0, synthesis.stderr
    route = run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--json", "design.json",
                 "--textcfg", "design.config", "--lpf-allow-unconstrained", "--quiet"], folder)
    assert route.returncode == 0, route.stderr[-2000:]
    return folder


def image_version():
    result = run(["python3", str(SCRIPTS / "image_version.py")], ROOT)
    assert result.returncode == 0, result.stderr
    return result.stdout.strip()


def test_version_matches_interface():
    # the interface specification gives the release 2.2 value
    assert image_version() == "0x00020600"


def test_pack_step_sets_usercode(routed):
    result = run([str(SCRIPTS / "pack_bitstream.sh"), "design.config", "design.bit"], routed)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "USERCODE 0x00020600" in result.stdout


def test_bitstream_without_usercode_fails(routed):
    packed = run(["ecppack", "--compress", "design.config", "bare.bit"], routed)
    assert packed.returncode == 0, packed.stderr
    check = run(["python3", str(SCRIPTS / "check_usercode.py"), "bare.bit", image_version()], routed)
    assert check.returncode == 1
    assert "USERCODE 0x00000000, expected 0x00020600" in check.stdout


def test_other_usercode_fails(routed):
    packed = run(["ecppack", "--compress", "--usercode", str(0x00020100), "design.config", "other.bit"], routed)
    assert packed.returncode == 0, packed.stderr
    check = run(["python3", str(SCRIPTS / "check_usercode.py"), "other.bit", image_version()], routed)
    assert check.returncode == 1


def test_damaged_bitstream_fails(routed):
    data = (routed / "design.bit").read_bytes() if (routed / "design.bit").exists() else b""
    assert data, "pack test did not leave design.bit"
    (routed / "cut.bit").write_bytes(data[: len(data) // 2])
    check = run(["python3", str(SCRIPTS / "check_usercode.py"), "cut.bit", image_version()], routed)
    assert check.returncode == 1


def test_version_source_must_be_unique(tmp_path):
    source = tmp_path / "global_registers.sv"
    source.write_text("localparam logic [31:0] IDENTITY = 32'h4D424643;\n")
    result = run(["python3", str(SCRIPTS / "image_version.py"), str(source)], tmp_path)
    assert result.returncode == 1
