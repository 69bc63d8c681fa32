"""Reading and writing the planted-bug table."""

import pathlib

COLUMNS = ["id", "area", "file", "line", "operator", "mutated", "build", "check", "note"]
TITLE = "# Planted-bug table, drawn by tests/mutants/draw.py. Later draws only add rows."
RETIRED_TITLE = "# Rows taken out of table.tsv because they do not build or their logic is gone."


def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t")


def unescape(text):
    out, index = [], 0
    while index < len(text):
        if text[index] == "\\" and index + 1 < len(text):
            out.append("\t" if text[index + 1] == "t" else text[index + 1])
            index += 2
        else:
            out.append(text[index])
            index += 1
    return "".join(out)


def read(path):
    path = pathlib.Path(path)
    if not path.exists():
        return []
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields == COLUMNS:
            continue
        if len(fields) != len(COLUMNS):
            raise ValueError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        rows.append({key: unescape(value) for key, value in zip(COLUMNS, fields)})
    return rows


def append(path, rows, title=TITLE):
    path = pathlib.Path(path)
    lines = [] if path.exists() else [title, "\t".join(COLUMNS)]
    for row in rows:
        lines.append("\t".join(escape(str(row[key])) for key in COLUMNS))
    with path.open("a") as handle:
        handle.write("".join(line + "\n" for line in lines))


def is_equivalent(row):
    return row["note"].lower().startswith("equivalent")
