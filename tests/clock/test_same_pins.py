import copy
import pathlib
import subprocess
import sys

import pytest

REPO = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = REPO / "flow" / "sta" / "same_pins.py"
TIMEOUT_S = 60

PINS = {
    "clk": {"direction": "INPUT", "use": "CLOCK", "layer": "M7", "rects": ["19.90 39.50 20.10 40.00"]},
    "link_in[0]": {"direction": "INPUT", "use": "SIGNAL", "layer": "M7", "rects": ["4.90 39.50 5.10 40.00"]},
    "link_out[0]": {"direction": "OUTPUT", "use": "SIGNAL", "layer": "M7",
                    "rects": ["34.90 39.50 35.10 40.00", "34.90 0.00 35.10 0.50"]},
}
OBSTRUCTION = ["LAYER M1 ;", "  RECT 0.00 0.00 40.00 40.00 ;", "LAYER M2 ;", "  RECT 0.00 0.00 40.00 40.00 ;"]


def pin_block(name, pin):
    lines = [f"PIN {name}", f"  DIRECTION {pin['direction']} ;", f"  USE {pin['use']} ;", "  PORT",
             f"    LAYER {pin['layer']} ;"]
    lines += [f"      RECT {rect} ;" for rect in pin["rects"]]
    lines += ["  END", f"END {name}"]
    return lines


def lef(pins=PINS, obstruction=OBSTRUCTION, trailer=()):
    lines = ["VERSION 5.8 ;", "MACRO lane", "  CLASS BLOCK ;", "  SIZE 40.00 BY 40.00 ;"]
    for name, pin in pins.items():
        lines += ["  " + line for line in pin_block(name, pin)]
    lines += ["  OBS"] + ["    " + line for line in obstruction] + ["  END", "END lane"]
    lines += list(trailer) + ["END LIBRARY"]
    return "\n".join(lines) + "\n"


def compare(tmp_path, reference, rebuilt):
    paths = []
    for name, text in (("reference.lef", reference), ("rebuilt.lef", rebuilt)):
        path = tmp_path / name
        if text is not None:
            path.write_text(text)
        paths.append(path)
    command = [sys.executable, str(SCRIPT)] + [str(path) for path in paths]
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        pytest.fail(f"{SCRIPT.name} timed out after {TIMEOUT_S} s")


def changed(change):
    pins = copy.deepcopy(PINS)
    change(pins)
    return pins


def assert_message(result, named):
    message = result.stderr.strip()
    assert message and "Traceback" not in message, message
    for word in named:
        assert word in message, f"message does not name {word!r}: {message}"


# Abstracts that may stand in

def test_equal_pins(tmp_path):
    result = compare(tmp_path, lef(), lef())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "3 pins" in result.stdout, result.stdout


def test_obstructions_may_differ(tmp_path):
    obstruction = ["LAYER M1 ;", "  RECT 0.00 0.00 40.00 39.00 ;", "LAYER M3 ;", "  RECT 1.00 1.00 39.00 39.00 ;"]
    result = compare(tmp_path, lef(), lef(obstruction=obstruction, trailer=["MACRO spare", "END spare"]))
    assert result.returncode == 0, result.stdout + result.stderr


def test_spacing_may_differ(tmp_path):
    respaced = "".join("\t" + "   ".join(line.split()) + "  \n\n" for line in lef().splitlines())
    assert respaced != lef()
    result = compare(tmp_path, lef(), respaced)
    assert result.returncode == 0, result.stdout + result.stderr


# Pins that differ

def drop(name):
    return lambda pins: pins.pop(name)


def add(name):
    return lambda pins: pins.update({name: copy.deepcopy(PINS["link_out[0]"])})


def set_field(name, field, value):
    return lambda pins: pins[name].update({field: value})


# name, change to the rebuilt pins, changed pin
DIFFERENCES = [
    ("pin_missing", drop("link_out[0]"), "link_out[0]"),
    ("pin_added", add("link_out[1]"), "link_out[1]"),
    ("shape_moved", set_field("link_in[0]", "rects", ["5.90 39.50 6.10 40.00"]), "link_in[0]"),
    ("shape_dropped", set_field("link_out[0]", "rects", ["34.90 39.50 35.10 40.00"]), "link_out[0]"),
    ("layer_changed", set_field("clk", "layer", "M6"), "clk"),
    ("direction_changed", set_field("link_out[0]", "direction", "INOUT"), "link_out[0]"),
    ("use_changed", set_field("clk", "use", "SIGNAL"), "clk"),
]


@pytest.mark.parametrize("name, change, pin", DIFFERENCES, ids=[d[0] for d in DIFFERENCES])
def test_difference(tmp_path, name, change, pin):
    result = compare(tmp_path, lef(), lef(changed(change)))
    assert result.returncode == 1, f"exit {result.returncode}\n{result.stdout}{result.stderr}"
    assert_message(result, [pin])


def test_pin_missing_from_reference(tmp_path):
    result = compare(tmp_path, lef(changed(drop("clk"))), lef())
    assert result.returncode == 1, f"exit {result.returncode}\n{result.stdout}{result.stderr}"
    assert_message(result, ["clk"])


# Files that cannot be compared

def without_end(text):
    assert "  END clk\n" in text
    return text.replace("  END clk\n", "")


def twice(text):
    block = "".join(f"  {line}\n" for line in pin_block("clk", PINS["clk"]))
    assert block in text
    return text.replace(block, block + block)


# name, spoiled text, words the message must hold
REFUSALS = [
    ("unreadable", None, ["No such file"]),
    ("no_pin", lef(pins={}), ["no pin"]),
    ("pin_without_end", without_end(lef()), ["clk", "no END"]),
    ("pin_given_twice", twice(lef()), ["clk", "twice"]),
]


@pytest.mark.parametrize("side", ["reference", "rebuilt"])
@pytest.mark.parametrize("name, text, named", REFUSALS, ids=[r[0] for r in REFUSALS])
def test_refusal(tmp_path, name, text, named, side):
    texts = {"reference": lef(), "rebuilt": lef(), side: text}
    result = compare(tmp_path, texts["reference"], texts["rebuilt"])
    assert result.returncode == 2, f"exit {result.returncode}\n{result.stdout}{result.stderr}"
    assert_message(result, named + [f"{side}.lef"])
