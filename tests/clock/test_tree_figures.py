import copy
import json
import pathlib
import re
import shutil
import subprocess
import sys

import pytest

REPO = pathlib.Path(__file__).resolve().parents[2]
CASE = REPO / "tests" / "cases" / "tree_figures"
GENERATOR = REPO / "flow" / "sta" / "tree_figures.py"
SOURCE = "baseline run 1234abc"
TIMEOUT_S = 60

EXPECTED_INSERTION = {
    "lsu": {"slow": 150.0, "fast": 98.4},
    "lane": {"slow": 140.2, "fast": 91.0},
    "bank": {"slow": 153.7, "fast": 99.5},
}
EXPECTED_ADDED = {
    "slow": [0.0, 5.2, 9.4, 15.6],
    "fast": [0.0, 3.1, 5.3, 8.4],
}


def read(path):
    return json.loads(pathlib.Path(path).read_text())


def generate(case, out):
    command = [sys.executable, str(GENERATOR), "--trees", case / "clock_trees.json",
               "--harden", case / "harden.txt", "--logs", case / "logs",
               "--source", SOURCE, "--out", out]
    try:
        return subprocess.run(list(map(str, command)), capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        pytest.fail(f"{GENERATOR.name} timed out after {TIMEOUT_S} s")


def output_folder(tmp_path):
    folder = tmp_path / "trees"
    folder.mkdir()
    return folder


def without(document, *paths):
    document = copy.deepcopy(document)
    for path in paths:
        parent = document
        for key in path[:-1]:
            parent = parent.get(key, {})
        parent.pop(path[-1], None)
    return document


# Good case

def test_good_case(tmp_path):
    before = (CASE / "clock_trees.json").read_bytes()
    out = output_folder(tmp_path) / "clock_trees.json"
    result = generate(CASE, out)
    assert result.returncode == 0, result.stdout + result.stderr
    assert (CASE / "clock_trees.json").read_bytes() == before

    written = read(out)
    for master, insertion in EXPECTED_INSERTION.items():
        assert written["masters"][master]["insertion_ps"] == insertion, master
    assert written["root_ramp"]["added_ps"] == EXPECTED_ADDED


def test_good_case_carries_the_rest(tmp_path):
    out = output_folder(tmp_path) / "clock_trees.json"
    result = generate(CASE, out)
    assert result.returncode == 0, result.stdout + result.stderr
    original = read(CASE / "clock_trees.json")
    written = read(out)

    # Source lines are checked below, so they are left out here
    measured = [("source",), ("root_ramp", "source"), ("root_ramp", "added_ps")]
    measured += [("masters", master, key) for master in original["masters"] for key in ("insertion_ps", "source")]
    assert without(written, *measured) == without(original, *measured)
    assert written["die_wire"]["source"] == original["die_wire"]["source"]
    assert written["driver"]["source"] == original["driver"]["source"]


def test_good_case_names_its_source(tmp_path):
    out = output_folder(tmp_path) / "clock_trees.json"
    result = generate(CASE, out)
    assert result.returncode == 0, result.stdout + result.stderr
    written = read(out)
    assert SOURCE in written["source"], written["source"]
    assert SOURCE in written["root_ramp"]["source"], written["root_ramp"]["source"]


# Refusals

def rewrite(path, old, new):
    text = path.read_text()
    assert re.search(old, text, flags=re.MULTILINE), f"{path} has no {old!r}"
    path.write_text(re.sub(old, new, text, flags=re.MULTILINE))


def change_trees(case, change):
    path = case / "clock_trees.json"
    document = read(path)
    change(document)
    path.write_text(json.dumps(document, indent=2) + "\n")


def ramp_from_five(case):
    change_trees(case, lambda d: d["root_ramp"].update(transition_ps=[5, 20, 40, 80]))
    for log in (case / "logs").glob("*.log"):
        rewrite(log, r"^(tree_insertion \S+ \S+ \S+ \S+) 0$", r"\1 5")


def extra_ramp(case):
    def change(document):
        document["root_ramp"]["transition_ps"].append(120)
        for figures in document["root_ramp"]["added_ps"].values():
            figures.append(figures[-1] + 1.0)
    change_trees(case, change)


# name, spoiling step, words of which the message must hold one
REFUSALS = [
    ("master_not_hardened",
     lambda case: rewrite(case / "harden.txt", r"^bank bank -\n", ""), ["bank"]),
    ("log_missing",
     lambda case: (case / "logs" / "bank_fast.log").unlink(), ["bank_fast", "bank"]),
    ("log_names_another_block",
     lambda case: rewrite(case / "logs" / "bank_slow.log", r"^tree_insertion bank ", "tree_insertion lane_ft "),
     ["bank_slow", "lane_ft"]),
    ("log_names_another_corner",
     lambda case: rewrite(case / "logs" / "bank_slow.log", r"^tree_insertion bank slow ", "tree_insertion bank fast "),
     ["bank_slow", "fast"]),
    ("ramp_without_figure",
     lambda case: rewrite(case / "logs" / "lane_ft_fast.log", r"^tree_insertion .* 40\n", ""), ["40"]),
    ("log_without_figures",
     lambda case: (case / "logs" / "lsu_slow.log").write_text(""), ["lsu_slow", "lsu"]),
    ("ramp_never_measured", extra_ramp, ["120"]),
    ("block_without_register",
     lambda case: rewrite(case / "logs" / "bank_fast.log", r"^(tree_insertion bank fast \S+) 301 ", r"\1 0 "),
     ["bank"]),
    ("ramp_table_from_five", ramp_from_five, ["transition_ps", "ramp"]),
    ("garbled_figure_line",
     lambda case: rewrite(case / "logs" / "lsu_slow.log", r"^tree_insertion lsu slow (\S+) ", r"tree_insertion lsu slow x\1 "),
     ["lsu_slow", "cannot read"]),
    ("ramp_measured_twice",
     lambda case: rewrite(case / "logs" / "lsu_fast.log", r"^(tree_insertion lsu fast .* 20)$", r"\1\n\1"), ["twice"]),
]


@pytest.mark.parametrize("name, spoil, named", REFUSALS, ids=[r[0] for r in REFUSALS])
def test_refusal(tmp_path, name, spoil, named):
    case = tmp_path / "case"
    shutil.copytree(CASE, case)
    spoil(case)
    folder = output_folder(tmp_path)
    result = generate(case, folder / "clock_trees.json")

    assert result.returncode != 0, f"exit 0 on a spoiled case\n{result.stdout}{result.stderr}"
    message = result.stderr.strip()
    assert message and "Traceback" not in message, message
    assert any(word in message for word in named), f"message names none of {named}: {message}"
    assert list(folder.iterdir()) == []
