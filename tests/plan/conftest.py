import os
import pathlib
import re
import subprocess
import sys

import pytest

HERE = pathlib.Path(__file__).resolve().parent
REPO = HERE.parents[1]
sys.path.insert(0, str(REPO / "tests" / "cases" / "plan"))
sys.path.insert(0, str(HERE))

import packedgen  # noqa: E402
import planlib  # noqa: E402
import stackgen  # noqa: E402

PLAN_TIMEOUT_S = 120

# Cases that must plan, shared by the mating, pin, budget and report tests
POSITIVE_CASES = ["row", "row_mzmx", "offset_x", "offset_x_mzmx", "chain", "selfface_detour"]


def planner_path():
    if os.environ.get("D2DPLAN"):
        return pathlib.Path(os.environ["D2DPLAN"])
    build = pathlib.Path(os.environ.get("BUILD", REPO / "build"))
    return build / "d2dplan" / "d2dplan"


@pytest.fixture(scope="session")
def planner():
    path = planner_path()
    if not (path.is_file() and os.access(path, os.X_OK)):
        pytest.fail(f"d2dplan binary not found at {path} (build it with `make d2dplan` or set D2DPLAN)")
    return path


def run_planner(planner, bumpplan, out, previous=None, full_replan=False, clocks=None):
    command = [str(planner), "plan", "--bumpplan", str(bumpplan), "--out", str(out)]
    if previous is not None:
        command += ["--previous", str(previous)]
    if clocks is not None:
        command += ["--clocks", str(clocks)]
    if full_replan:
        command.append("--full-replan")
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=PLAN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        pytest.fail(f"d2dplan timed out after {PLAN_TIMEOUT_S} s: {' '.join(command)}")


class Plan:
    """One finished planner run with its inputs and outputs."""

    def __init__(self, case_dir, out, result, clocks=None):
        self.case_dir = pathlib.Path(case_dir)
        self.out = pathlib.Path(out)
        self.result = result
        self.clocks = clocks
        self.bumpplan_path = self.case_dir / "bumpplan.json"
        self._cache = {}

    def check_ok(self):
        assert self.result.returncode == 0, (
            f"d2dplan exited {self.result.returncode} on {self.case_dir.name}\n"
            f"stderr:\n{self.result.stderr}")

    def _load(self, key, loader):
        if key not in self._cache:
            self._cache[key] = loader()
        return self._cache[key]

    @property
    def bumpplan(self):
        return self._load("bumpplan", lambda: planlib.load_json(self.bumpplan_path))

    @property
    def exports(self):
        def load():
            return {die["name"]: planlib.load_json(self.case_dir / die["floorplan"])
                    for die in self.bumpplan["dies"]}
        return self._load("exports", load)

    @property
    def decisions(self):
        self.check_ok()
        return self._load("decisions", lambda: planlib.load_json(self.out / "decisions.json"))

    @property
    def changes(self):
        self.check_ok()
        return self._load("changes", lambda: planlib.load_json(self.out / "changes.json"))

    @property
    def assembly(self):
        self.check_ok()
        return self._load("assembly", lambda: planlib.Assembly(self.out))

    def bumps(self, die):
        self.check_ok()
        return self._load(("bumps", die),
                          lambda: planlib.read_bmap(self.out / "bumpmaps" / f"{die}.bmap"))

    def die_entry(self, die):
        return next(d for d in self.bumpplan["dies"] if d["name"] == die)

    def master_of(self, name):
        """Return (die, master) for a master name, original or hardened."""
        for die, export in self.exports.items():
            if name in export["masters"]:
                return die, export["masters"][name]
        for master, entry in self.changes.get("masters", {}).items():
            if entry.get("hardened_as") == name:
                return self.master_of(master)
        raise AssertionError(f"master {name} is in no floorplan export")

    def instances_of(self, die, master):
        return [i for i in self.exports[die]["instances"] if i["master"] == master]

    def bond_signals(self):
        """Registered bond signals per the bump plan's pattern, as (name, compute direction)."""
        pattern = re.compile("^" + re.escape(self.bumpplan["bond_port_pattern"]).replace(r"\*", ".*") + "$")
        dies = list(self.exports)
        ports = [{p["name"]: p["direction"] for p in self.exports[d]["ports"] if pattern.match(p["name"])}
                 for d in dies]
        return sorted(set(ports[0]) & set(ports[1]))


@pytest.fixture(scope="session")
def case_root(tmp_path_factory):
    return tmp_path_factory.mktemp("cases")


_counter = [0]


@pytest.fixture(scope="session")
def make_case(case_root):
    def make(name, **changes):
        _counter[0] += 1
        folder = case_root / f"{name}_{_counter[0]}" / "inputs"
        stackgen.write(folder, stackgen.case(name, **changes))
        return folder
    return make


@pytest.fixture(scope="session")
def plan_case(planner, make_case):
    def plan(case_dir, previous=None, full_replan=False, label="out", clocks=None):
        out = case_dir.parent / label / "result"
        out.parent.mkdir()
        return Plan(case_dir, out, run_planner(planner, case_dir / "bumpplan.json", out,
                                               previous, full_replan, clocks), clocks)
    return plan


@pytest.fixture(scope="session")
def planned(make_case, plan_case):
    """Planner run of a named case, made once per session."""
    cache = {}

    def get(name):
        if name not in cache:
            cache[name] = plan_case(make_case(name))
        return cache[name]
    return get


@pytest.fixture(scope="session")
def planned_packed(case_root, plan_case):
    """Planner run of a named case of packedgen.py, made once per session."""
    cache = {}

    def get(name):
        if name not in cache:
            _counter[0] += 1
            folder = case_root / f"{name}_{_counter[0]}" / "inputs"
            stackgen.write(folder, packedgen.case(name))
            cache[name] = plan_case(folder)
        return cache[name]
    return get


def refusal(planner, case_dir, previous=None, full_replan=False, watched=(), clocks=None):
    """Run a case that must be refused and return its single error line."""
    inputs = [pathlib.Path(case_dir)] + [pathlib.Path(p) for p in watched]
    before = [planlib.tree_hashes(folder) for folder in inputs]
    parent = pathlib.Path(case_dir).parent / "refused"
    parent.mkdir()
    out = parent / "result"

    result = run_planner(planner, pathlib.Path(case_dir) / "bumpplan.json", out, previous, full_replan, clocks)

    errors = [line for line in result.stderr.splitlines() if line.startswith("d2dplan: error:")]
    assert result.returncode == 2, (
        f"expected exit 2, got {result.returncode}\nstderr:\n{result.stderr}")
    assert len(errors) == 1, f"expected one 'd2dplan: error:' line, got:\n{result.stderr}"
    left = sorted(p.name for p in parent.iterdir())
    assert left == [], f"refused run left {left} beside the output folder"
    after = [planlib.tree_hashes(folder) for folder in inputs]
    assert before == after, "a refused run changed an input file"
    return errors[0]
