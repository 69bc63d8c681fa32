import subprocess

RELEASE = "1.3"


def test_version_prints_the_release(planner):
    result = subprocess.run([str(planner), "--version"], capture_output=True, text=True, timeout=30)
    assert result.returncode == 0, result.stderr
    assert result.stdout == f"d2dplan {RELEASE}\n"
    assert result.stderr == ""


def test_help_lists_the_version_option(planner):
    result = subprocess.run([str(planner), "--help"], capture_output=True, text=True, timeout=30)
    assert result.returncode == 0
    assert "--version" in result.stdout
