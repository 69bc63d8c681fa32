import pathlib
import re
import shutil
import subprocess
import sys

import pytest

REPO = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = REPO / "flow" / "stack" / "kept_signals.py"
CASES = REPO / "tests" / "cases" / "drop"
TIMEOUT_S = 60

SUMMARY = re.compile(r"kept_signals: (\d+) kept, (\d+) moved, (\d+) added, (\d+) removed")
ENTRY = re.compile(r"(moved|added|removed) (bump|pin) (\S+) (\S+?)(:.*|\s.*)?")
ERROR = re.compile(r"kept_signals: error: (.+):(\d+): (.+)")

# Signals of each lane link before the drop, and the check bits it adds
BEFORE_PORTS = ["rd_data[0]", "rd_data[1]", "wr_data[0]", "wr_data[1]", "lane_ready", "bank_ready"]
CHECK_PORTS = ["rd_data[2]", "rd_data[3]", "rd_data[4]", "wr_data[2]", "wr_data[3]", "wr_data[4]"]
DIES = ["compute", "memory"]
MASTERS = ["lane", "bank"]


def bump_keys(ports):
    return {("bump", die, f"d2d_lane{k}_{port}") for die in DIES for k in (0, 1) for port in ports}


def pin_keys(ports, masters=MASTERS):
    return {("pin", master, port) for master in masters for port in ports}


KEPT = len(bump_keys(BEFORE_PORTS)) + len(pin_keys(BEFORE_PORTS))
ADDED = bump_keys(CHECK_PORTS) | pin_keys(CHECK_PORTS)


@pytest.fixture(scope="session")
def script():
    if not SCRIPT.is_file():
        pytest.fail(f"{SCRIPT.relative_to(REPO)} does not exist")
    return SCRIPT


@pytest.fixture
def stages(tmp_path):
    """Copies of the before and after folders, so that a variant can edit its own."""
    before = tmp_path / "before"
    after = tmp_path / "after"
    shutil.copytree(CASES / "before", before)
    shutil.copytree(CASES / "after", after)
    return before, after


class Result:
    def __init__(self, completed):
        self.returncode = completed.returncode
        self.stdout = completed.stdout
        self.stderr = completed.stderr
        self.lines = [line for line in completed.stdout.splitlines() if line.strip()]

    def summary(self):
        assert self.lines, f"no output\nstderr:\n{self.stderr}"
        found = SUMMARY.fullmatch(self.lines[-1])
        assert found, f"last line is not the closing count: {self.lines[-1]!r}"
        return tuple(int(value) for value in found.groups())

    def entries(self, verdict):
        keys = set()
        for line in self.lines:
            found = ENTRY.fullmatch(line)
            if found and found.group(1) == verdict:
                keys.add(found.group(2, 3, 4))
        return keys

    def error(self):
        errors = [line for line in self.stderr.splitlines() if line.startswith("kept_signals: error:")]
        assert self.returncode == 2, f"expected exit 2, got {self.returncode}\nstdout:\n{self.stdout}\nstderr:\n{self.stderr}"
        assert len(errors) == 1, f"expected one 'kept_signals: error:' line, got:\n{self.stderr}"
        return errors[0]


def run(script, before, after, out=None, **folders):
    arguments = {"before_plan": before / "plan", "after_plan": after / "plan",
                 "before_pins": before / "pins", "after_pins": after / "pins"}
    arguments.update(folders)
    command = [sys.executable, str(script)]
    for option, folder in arguments.items():
        command += ["--" + option.replace("_", "-"), str(folder)]
    if out is not None:
        command += ["--out", str(out)]
    try:
        return Result(subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S))
    except subprocess.TimeoutExpired:
        pytest.fail(f"kept_signals.py timed out after {TIMEOUT_S} s")


def replace_line(path, old, new):
    """Replace one whole line and return its 1-based number."""
    lines = path.read_text().splitlines()
    assert lines.count(old) == 1, f"{path.name} does not hold exactly one line {old!r}"
    number = lines.index(old) + 1
    lines[number - 1] = new
    path.write_text("\n".join(lines) + "\n")
    return number


def delete_line(path, old):
    lines = path.read_text().splitlines()
    assert lines.count(old) == 1, f"{path.name} does not hold exactly one line {old!r}"
    lines.remove(old)
    path.write_text("\n".join(lines) + "\n")


def append_line(path, new):
    lines = path.read_text().splitlines() + [new]
    path.write_text("\n".join(lines) + "\n")
    return len(lines)


def pin_line(name, x, y, layer="M7", size="0.032 0.576"):
    return f"place_pin -pin_name {name} -layer {layer} -location {{{x} {y}}} -pin_size {{{size}}}"


# Drop as planned

def test_check_bits_added_every_signal_kept(script, stages):
    result = run(script, *stages)
    assert result.returncode == 0, f"exit {result.returncode}\nstdout:\n{result.stdout}\nstderr:\n{result.stderr}"
    assert result.summary() == (KEPT, 0, len(ADDED), 0)
    assert result.entries("added") == ADDED
    assert result.entries("moved") == set() and result.entries("removed") == set()


def test_out_file_holds_the_count(script, stages, tmp_path):
    out = tmp_path / "kept_signals.txt"
    result = run(script, *stages, out=out)
    assert result.returncode == 0, result.stderr
    lines = [line for line in out.read_text().splitlines() if line.strip()]
    assert lines and lines[-1] == f"kept_signals: {KEPT} kept, 0 moved, {len(ADDED)} added, 0 removed"


# Edits that move nothing: the bump instance name and comments are not compared
UNCHANGED = [
    ("bump_renamed", "plan/bumpmaps/compute.bmap",
     "bump_1_1 d2d_bump 4.320 4.320 d2d_lane0_rd_data[1] d2d_lane0_rd_data[1]",
     "bump_renamed d2d_bump 4.320 4.320 d2d_lane0_rd_data[1] d2d_lane0_rd_data[1]"),
    ("comment", "pins/lane.pins.tcl", "# pins of lane, after the check bits", "# pins of lane, replayed"),
]


@pytest.mark.parametrize("name, file, old, new", UNCHANGED, ids=[u[0] for u in UNCHANGED])
def test_edit_moves_nothing(script, stages, name, file, old, new):
    before, after = stages
    replace_line(after / file, old, new)
    result = run(script, before, after)
    assert result.returncode == 0, f"exit {result.returncode}\nstdout:\n{result.stdout}"
    assert result.summary() == (KEPT, 0, len(ADDED), 0)


# One kept entry moved: (case, file in after, old line, new line, moved key)
MOVED = [
    ("pin_one_track", "pins/lane.pins.tcl",
     pin_line("{rd_data[0]}", "4.304", "1.440"), pin_line("{rd_data[0]}", "4.368", "1.440"),
     ("pin", "lane", "rd_data[0]")),
    ("pin_layer", "pins/bank.pins.tcl",
     pin_line("{wr_data[1]}", "7.184", "10.080"), pin_line("{wr_data[1]}", "7.184", "10.080", layer="M8"),
     ("pin", "bank", "wr_data[1]")),
    ("pin_size", "pins/bank.pins.tcl",
     pin_line("{lane_ready}", "10.064", "4.320"), pin_line("{lane_ready}", "10.064", "4.320", size="0.032 0.480"),
     ("pin", "bank", "lane_ready")),
    ("bump_one_pitch", "plan/bumpmaps/compute.bmap",
     "bump_1_3 d2d_bump 4.320 10.080 d2d_lane0_wr_data[1] d2d_lane0_wr_data[1]",
     "bump_1_4 d2d_bump 4.320 12.960 d2d_lane0_wr_data[1] d2d_lane0_wr_data[1]",
     ("bump", "compute", "d2d_lane0_wr_data[1]")),
    ("bump_one_nm", "plan/bumpmaps/memory.bmap",
     "bump_6_1 d2d_bump 18.720 4.320 d2d_lane0_rd_data[1] d2d_lane0_rd_data[1]",
     "bump_6_1 d2d_bump 18.720 4.321 d2d_lane0_rd_data[1] d2d_lane0_rd_data[1]",
     ("bump", "memory", "d2d_lane0_rd_data[1]")),
    ("bump_cell", "plan/bumpmaps/memory.bmap",
     "bump_3_1 d2d_bump 10.080 4.320 d2d_lane1_bank_ready d2d_lane1_bank_ready",
     "bump_3_1 d2d_bump_wide 10.080 4.320 d2d_lane1_bank_ready d2d_lane1_bank_ready",
     ("bump", "memory", "d2d_lane1_bank_ready")),
]


@pytest.mark.parametrize("name, file, old, new, key", MOVED, ids=[m[0] for m in MOVED])
def test_kept_entry_moved(script, stages, name, file, old, new, key):
    before, after = stages
    replace_line(after / file, old, new)
    result = run(script, before, after)
    assert result.returncode == 1, f"expected exit 1, got {result.returncode}\nstdout:\n{result.stdout}"
    assert result.summary() == (KEPT - 1, 1, len(ADDED), 0)
    assert result.entries("moved") == {key}
    prefix = f"moved {key[0]} {key[1]} {key[2]}: "
    assert any(line.startswith(prefix) for line in result.lines), f"no line starting {prefix!r}"


# A changed supply site moves no signal, but must be reported as moved
SUPPLY = [
    ("net", "bump_6_1 d2d_bump 18.720 4.320 VDD VDD"),
    ("place", "bump_6_1 d2d_bump 18.720 12.960 VSS VSS"),
    ("dropped", None),
]


@pytest.mark.parametrize("name, new", SUPPLY, ids=[s[0] for s in SUPPLY])
def test_supply_site_changed(script, stages, name, new):
    before, after = stages
    old = "bump_6_1 d2d_bump 18.720 4.320 VSS VSS"
    if new is None:
        delete_line(after / "plan/bumpmaps/compute.bmap", old)
    else:
        replace_line(after / "plan/bumpmaps/compute.bmap", old, new)
    result = run(script, before, after)
    assert result.returncode == 1, f"expected exit 1, got {result.returncode}\nstdout:\n{result.stdout}"
    kept, moved, added, removed = result.summary()
    assert (kept, added, removed) == (KEPT, len(ADDED), 0) and moved >= 1, result.lines[-1]
    supply = result.entries("moved")
    assert supply and all(key[:2] == ("bump", "compute") and key[2] in ("VDD", "VSS") for key in supply), supply


# A file missing after the drop moves every entry it held before, and the
# supply sites of a bump map are entries of it too: (file, moved signals,
# supply sites, check bits lost)
MISSING = [
    ("pins/bank.pins.tcl", pin_keys(BEFORE_PORTS, ["bank"]), 0, pin_keys(CHECK_PORTS, ["bank"])),
    ("plan/bumpmaps/memory.bmap",
     {key for key in bump_keys(BEFORE_PORTS) if key[1] == "memory"}, 8,
     {key for key in bump_keys(CHECK_PORTS) if key[1] == "memory"}),
]


@pytest.mark.parametrize("file, moved, supply, lost", MISSING, ids=[m[0].split("/")[-1] for m in MISSING])
def test_file_missing_after(script, stages, file, moved, supply, lost):
    before, after = stages
    (after / file).unlink()
    result = run(script, before, after)
    assert result.returncode == 1, f"expected exit 1, got {result.returncode}\nstdout:\n{result.stdout}"
    assert result.summary() == (KEPT - len(moved), len(moved) + supply, len(ADDED) - len(lost), 0)
    listed = result.entries("moved")
    assert moved <= listed and all(key[2] in ("VDD", "VSS") for key in listed - moved), listed - moved
    name = file.split("/")[-1]
    said = [line for line in (result.stdout + result.stderr).splitlines() if name in line and "missing" in line]
    assert said, f"no line says that {name} is missing"


# Entries dropped from after are removed, which moves nothing
REMOVED = [
    ("plan/bumpmaps/compute.bmap", "bump_4_2 d2d_bump 12.960 7.200 d2d_lane1_lane_ready d2d_lane1_lane_ready",
     ("bump", "compute", "d2d_lane1_lane_ready")),
    ("pins/bank.pins.tcl", pin_line("{wr_data[0]}", "7.184", "7.200"), ("pin", "bank", "wr_data[0]")),
]


@pytest.mark.parametrize("file, old, key", REMOVED, ids=[r[2][0] for r in REMOVED])
def test_entry_removed(script, stages, file, old, key):
    before, after = stages
    delete_line(after / file, old)
    result = run(script, before, after)
    assert result.returncode == 0, f"expected exit 0, got {result.returncode}\nstdout:\n{result.stdout}"
    assert result.summary() == (KEPT - 1, 0, len(ADDED), 1)
    assert result.entries("removed") == {key}


# Inputs that cannot be read: (case, stage, file, old line or None to append, new line)
UNREADABLE = [
    ("pin_location_short", "after", "pins/lane.pins.tcl",
     pin_line("{wr_data[0]}", "4.304", "7.200"),
     "place_pin -pin_name {wr_data[0]} -layer M7 -location {4.304} -pin_size {0.032 0.576}"),
    ("pin_before_unparsed", "before", "pins/bank.pins.tcl",
     pin_line("lane_ready", "10.064", "4.320"), "place_pins -hor_layers M6 -ver_layers M7"),
    ("bmap_five_fields", "after", "plan/bumpmaps/compute.bmap",
     "bump_0_1 d2d_bump 1.440 4.320 d2d_lane0_lane_ready d2d_lane0_lane_ready",
     "bump_0_1 d2d_bump 1.440 4.320 d2d_lane0_lane_ready"),
    ("bmap_coordinate", "after", "plan/bumpmaps/memory.bmap",
     "bump_3_2 d2d_bump 10.080 7.200 d2d_lane1_lane_ready d2d_lane1_lane_ready",
     "bump_3_2 d2d_bump 10.080 seven d2d_lane1_lane_ready d2d_lane1_lane_ready"),
    ("duplicate_pin", "after", "pins/bank.pins.tcl", None, pin_line("{rd_data[0]}", "1.424", "12.960")),
    ("duplicate_bump", "after", "plan/bumpmaps/memory.bmap", None,
     "bump_0_4 d2d_bump 1.440 12.960 d2d_lane0_rd_data[0] d2d_lane0_rd_data[0]"),
]


@pytest.mark.parametrize("name, stage, file, old, new", UNREADABLE, ids=[u[0] for u in UNREADABLE])
def test_unreadable_line(script, stages, name, stage, file, old, new):
    before, after = stages
    path = (before if stage == "before" else after) / file
    number = append_line(path, new) if old is None else replace_line(path, old, new)
    found = ERROR.fullmatch(run(script, before, after).error())
    assert found, "error line is not '<file>:<line>: <why>'"
    assert pathlib.Path(found.group(1)).resolve() == path.resolve(), f"error names {found.group(1)}, not {path}"
    assert int(found.group(2)) == number, f"error names line {found.group(2)}, not {number}"


def empty_bumpmaps(before, after):
    for path in (after / "plan" / "bumpmaps").glob("*.bmap"):
        path.unlink()
    return after / "plan", {}


def empty_pins(before, after):
    for path in (before / "pins").glob("*.pins.tcl"):
        path.unlink()
    return before / "pins", {}


def missing_folder(before, after):
    folder = after / "no_such_pins"
    return folder, {"after_pins": folder}


@pytest.mark.parametrize("spoil", [empty_bumpmaps, empty_pins, missing_folder], ids=lambda f: f.__name__)
def test_unreadable_folder(script, stages, spoil):
    before, after = stages
    folder, options = spoil(before, after)
    line = run(script, before, after, **options).error()
    assert str(folder) in line, f"error does not name {folder}: {line}"
