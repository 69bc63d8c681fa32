import pathlib
import subprocess
import sys

import pytest

REPO = pathlib.Path(__file__).resolve().parents[2]
SUMMARY = REPO / "flow" / "sta" / "noise_summary.py"
TIMEOUT_S = 60

# WNS and TNS by run, die and corner (setup at slow, hold at fast)
FIGURES = {
    "reference": {
        "compute": {"slow": (240.9, 0.0), "fast": (12.3, 0.0)},
        "memory": {"slow": (198.4, -12), "fast": (8.2, 0.0)},
    },
    "u8": {
        "compute": {"slow": (236.4, -3.2), "fast": (11.8, 0.0)},
        "memory": {"slow": (201.7, -4.5), "fast": (9.9, 0.0)},
    },
    "u12": {
        "compute": {"slow": (251.0, 0.0), "fast": (12.7, 0.0)},
        "memory": {"slow": (199.0, -20.1), "fast": (7.5, -0.4)},
    },
}

EXPECTED_ROWS = [
    "compute internal_setup_wns_ps 240.9 236.4 251.0 14.6",
    "compute internal_setup_tns_ps 0.0 -3.2 0.0 3.2",
    "compute internal_hold_wns_ps 12.3 11.8 12.7 0.9",
    "compute internal_hold_tns_ps 0.0 0.0 0.0 0.0",
    "memory internal_setup_wns_ps 198.4 201.7 199.0 3.3",
    "memory internal_setup_tns_ps -12.0 -4.5 -20.1 15.6",
    "memory internal_hold_wns_ps 8.2 9.9 7.5 2.4",
    "memory internal_hold_tns_ps 0.0 0.0 -0.4 0.4",
]


def summary_text(die, corner, figures):
    slow_wns, slow_tns = figures["slow"]
    fast_wns, fast_tns = figures["fast"]

    # Each summary also holds the other corner's kind of figure, with a
    # wrong value, so a figure read from the wrong corner shows in the table.
    if corner == "slow":
        setup, hold = (slow_wns, slow_tns), (-999.0, -999.0)
    else:
        setup, hold = (-999.0, -999.0), (fast_wns, fast_tns)
    return (f"die {die}\ncorner {corner}\n"
            f"interface_setup_wns_ps 55.0\n"
            f"internal_setup_wns_ps {setup[0]}\ninternal_setup_tns_ps {setup[1]}\n"
            f"internal_hold_wns_ps {hold[0]}\ninternal_hold_tns_ps {hold[1]}\n"
            f"paths 1234\n")


def make_runs(tmp_path, labels=("reference", "u8", "u12")):
    folders = {}
    for label in labels:
        for die, figures in FIGURES[label].items():
            for corner in ("slow", "fast"):
                folder = tmp_path / label / "sta" / die / corner
                folder.mkdir(parents=True)
                (folder / "summary.txt").write_text(summary_text(die, corner, figures))
        folders[label] = tmp_path / label
    return folders


def summarize(folders, out, *extra):
    command = [sys.executable, str(SUMMARY)]
    for label, folder in folders.items():
        command += ["--run", f"{label}={folder}"]
    command += [*extra, "--out", str(out)]
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        pytest.fail(f"{SUMMARY.name} timed out after {TIMEOUT_S} s")


def summary_path(folders, label, die, corner):
    return folders[label] / "sta" / die / corner / "summary.txt"


# Tables

def test_three_runs(tmp_path):
    folders = make_runs(tmp_path)
    out = tmp_path / "noise.txt"
    result = summarize(folders, out)
    assert result.returncode == 0, result.stderr

    header, *rows = out.read_text().splitlines()
    assert header.startswith("#"), header
    words = header.split()
    assert words[-1] == "spread", header
    assert [word for word in words if word in FIGURES] == ["reference", "u8", "u12"], header
    assert rows == EXPECTED_ROWS
    assert result.stdout == out.read_text()


def test_labels_in_given_order(tmp_path):
    folders = make_runs(tmp_path, labels=("u12", "reference"))
    out = tmp_path / "noise.txt"
    result = summarize(folders, out)
    assert result.returncode == 0, result.stderr

    header, *rows = out.read_text().splitlines()
    assert [word for word in header.split() if word in FIGURES] == ["u12", "reference"], header
    assert rows[0] == "compute internal_setup_wns_ps 251.0 240.9 10.1"
    assert rows[5] == "memory internal_setup_tns_ps -20.1 -12.0 8.1"


def test_one_die(tmp_path):
    folders = make_runs(tmp_path)
    out = tmp_path / "noise.txt"
    result = summarize(folders, out, "--die", "memory")
    assert result.returncode == 0, result.stderr
    assert out.read_text().splitlines()[1:] == EXPECTED_ROWS[4:]


def test_dies_in_fixed_order(tmp_path):
    folders = make_runs(tmp_path)
    out = tmp_path / "noise.txt"
    result = summarize(folders, out, "--die", "memory", "--die", "compute")
    assert result.returncode == 0, result.stderr
    assert out.read_text().splitlines()[1:] == EXPECTED_ROWS


# Refusals

def rewrite(path, old, new):
    text = path.read_text()
    assert old in text, f"{path} has no {old!r}"
    path.write_text(text.replace(old, new))


def slow_under_fast(folders):
    slow = summary_path(folders, "u8", "memory", "slow")
    summary_path(folders, "u8", "memory", "fast").write_text(slow.read_text())


# name, spoiling step, words of which the message must hold one
REFUSALS = [
    ("summary_missing",
     lambda f: summary_path(f, "u12", "compute", "fast").unlink(), ["summary.txt"]),
    ("figure_missing",
     lambda f: rewrite(summary_path(f, "u8", "memory", "slow"), "internal_setup_tns_ps -4.5\n", ""),
     ["internal_setup_tns_ps"]),
    ("figure_not_a_number",
     lambda f: rewrite(summary_path(f, "reference", "compute", "fast"), "internal_hold_wns_ps 12.3", "internal_hold_wns_ps 12.3x"),
     ["internal_hold_wns_ps"]),
    ("figure_nan",
     lambda f: rewrite(summary_path(f, "u12", "memory", "fast"), "internal_hold_tns_ps -0.4", "internal_hold_tns_ps nan"),
     ["internal_hold_tns_ps"]),
    ("slow_summary_under_fast", slow_under_fast, ["corner"]),
    ("no_corner_line",
     lambda f: rewrite(summary_path(f, "reference", "memory", "slow"), "corner slow\n", ""), ["corner"]),
    ("one_run", lambda f: [f.pop("u8"), f.pop("u12")], ["run"]),
    ("empty_label", lambda f: f.update({"": f.pop("u8")}), ["LABEL=DIR"]),
]


@pytest.mark.parametrize("name, spoil, named", REFUSALS, ids=[r[0] for r in REFUSALS])
def test_refusal(tmp_path, name, spoil, named):
    folders = make_runs(tmp_path / "runs")
    spoil(folders)
    out = tmp_path / "noise.txt"
    result = summarize(folders, out)

    assert result.returncode != 0, f"exit 0 on a spoiled case\n{result.stdout}{result.stderr}"
    message = result.stderr.strip()
    assert message and "Traceback" not in message, message
    assert any(word in message for word in named), f"message names none of {named}: {message}"
    assert not out.exists()


BAD_RUNS = [
    ("label_given_twice", lambda folders: f"u8={folders['u12']}", ["u8"]),
    ("run_without_equals", lambda folders: str(folders["u8"]), ["LABEL=DIR"]),
]


@pytest.mark.parametrize("name, extra_run, named", BAD_RUNS, ids=[r[0] for r in BAD_RUNS])
def test_bad_run(tmp_path, name, extra_run, named):
    folders = make_runs(tmp_path / "runs")
    out = tmp_path / "noise.txt"
    result = summarize(folders, out, "--run", extra_run(folders))

    assert result.returncode != 0, f"exit 0 on a bad --run\n{result.stdout}{result.stderr}"
    message = result.stderr.strip()
    assert message and "Traceback" not in message, message
    assert any(word in message for word in named), f"message names none of {named}: {message}"
    assert not out.exists()
