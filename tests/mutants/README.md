# Planted-bug harness

We plant known faults in a copy of the repository and require the project's own checks to catch each one. A fault is one line of a source, constraint or flow settings file rewritten by one operator from a fixed list. `draw.py` picks the lines with a fixed seed and appends them to `table.tsv`, and `make mutants` plants every row in a scratch copy and runs the check named for it.

## Drawing rows

```
python3 tests/mutants/draw.py engine checker flow
```

draws one row for each area named, from the committed tree (`git show HEAD:`), so commit the sources first. The random generator is seeded from the fixed seed, the number of rows drawn so far (in `table.tsv` and `retired.tsv`) and the area, so a draw is repeatable and a later draw only adds rows. Only lines that occur once in their file are drawn, because a row finds its line again by text.

| area | files | built before the check | check |
|---|---|---|---|
| `engine` | `src/d2dplan/src/*.cpp` | `d2dplan` | `plan-test` |
| `checker` | `src/d2dcheck/d2dcheck` | (Python compile) | `d2dcheck-test` |
| `tcl` | `src/tcl/*.tcl` | none | `tcl-test` |
| `rtl` | `tests/cases/stack/rtl/*.sv` | none | `rtl-test` |
| `flow` | `*.sdc` and `config.mk` under `flow/` | none | `flow-block-test` |
| `core` | `frames`, `geometry`, `matching`, `assign`, `pins`, `writers` and `budget` `.cpp` in `src/d2dplan/src` | `d2dplan` | `engine-test` |
| `sdc` | the interface budget writer in `src/d2dplan/src/writers.cpp` | `d2dplan` | `engine-test` |

The `engine` area takes every engine source, including the command line, and its check is the behaviour suite alone. The `core` area holds the planning steps where a fault would reach the written design: frames and mirroring, the lattice and site phase, site matching, pin placement, budgets and the writers. Its check `engine-test` runs the engine's own tests (`d2dplan-test`) and then the behaviour suite (`plan-test`), the second even when the first fails. The `sdc` area draws only the lines between the `// Interface budgets` and `// Change list` labels of `writers.cpp`, so that the constraints the planner writes get a row of their own.

| operator | applies to | fault |
|---|---|---|
| relational swap | code | the first of `<`, `<=`, `>`, `>=`, `==`, `!=` standing between spaces becomes its neighbour |
| off-by-one constant | code | the first integer literal grows by one |
| sign flip | code | the first binary `+` or `-` between spaces is reversed |
| logical swap | code | `&&` and `||`, `and` and `or` |
| boolean flip | code | `true` and `false`, `True` and `False` |
| swapped arguments | code | the two arguments of the first two-argument call |
| dropped statement | code | an assignment or a call is replaced by an empty statement |
| changed value | SDC, flow settings | the first number is multiplied by 1.5 |
| removed constraint | SDC, flow settings | a constraint command or a variable setting is commented out |

## The table

The first line of `table.tsv` names its generator, and the second the columns. Tabs and backslashes inside a field are written `\t` and `\\`.

| column | content |
|---|---|
| `id` | row number, never reused |
| `area` | area the line was drawn from |
| `file` | path in the repository |
| `line` | the line's text without its indentation |
| `operator` | operator name from the list above |
| `mutated` | the replacement text |
| `build` | make target that must succeed with the fault in place, or `-` |
| `check` | make target that must fail |
| `note` | why the row was changed, or `equivalent: REASON` |

A row is edited by hand in only three ways. When its line is renamed, moved or rewritten, `line` and `mutated` follow it with the same fault, and the note says so. When the fault is shown to change nothing, the note starts with `equivalent:` and gives the reason, the row stays, and another row is drawn for the same area. A row is removed only when it does not build or its logic has been deleted. It is then moved to `retired.tsv` with the reason in its note, and another row is drawn for the same area. The draw counts retired rows, so their ids are never reused and their faults are not drawn again.

## Running

`make mutants` extracts the committed tree (`git archive HEAD`) into `$(BUILD)/plantests/mutants/src` and builds it in `$(BUILD)/plantests/mutants/build`. Every build target named in the table is first built and each check run on the unchanged copy. A check that fails there cannot judge a fault, except `plan-test` and `engine-test`, whose JUnit results (pytest and ctest) are compared test by test: a fault counts as caught when a test that passed on the unchanged copy fails, or when a part of the check writes no result file. Each row is then planted, built and checked in turn, and its file is restored afterwards. The logs and result files of every run are kept in `$(BUILD)/plantests/mutants/logs`.

A fault can make the planner loop, so each check of a planted fault is stopped after ten times its run on the unchanged copy, but never sooner than 120 s (`--check-floor`) and never later than 1800 s (`--check-timeout`). The whole process group of the check is killed, and the row counts as caught.

| result | meaning | counted |
|---|---|---|
| caught | the check failed with the fault in place (a time-out of the check counts) | passed |
| SURVIVED | the check passed with the fault in place | failed |
| NOT JUDGED | the check fails on the unchanged copy | failed |
| NOT PLANTED | the file is gone, or the line is found zero times or more than once | failed |
| DOES NOT BUILD | the mutated copy does not compile | failed |

The run prints `N passed, N failed` and fails unless every row that is not equivalent was caught.
