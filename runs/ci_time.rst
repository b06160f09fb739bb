Continuous-integration time
===========================

``.ci/run`` checks that the tools and the kit are installed and then runs ``make ci``: ``signoff run --only
lock,design,bench``, ``make ci-flow`` (synthesis, floorplan, power grid, scan replacement and global placement, spare
cells and chains, the constraint check of both modes and the floorplan check), and ``signoff run --early`` on the
database after the spare stage.

Run
---

It ran once from a copy of the work tree without its build folder, with an empty ``HOME``, ``CI=true``, no standard
input and nothing but ``PATH``, ``PDK_ROOT`` and ``FLOW_HOME`` in the environment. Every stage was built from
scratch.

======================================== ==========
step                                     result
======================================== ==========
lock, design, bench                      passed (15 bench runs)
synthesis to the spare stage             passed
constraint check, ``func`` and ``shift``  passed, every endpoint constrained
floorplan check                          9 of 9 passed
early sign-off                           SIGNOFF PARTIAL (lock, exceptions, constrained, sdc passed)
whole run                                413 s of ``make ci``, 6 min 53 s in all
======================================== ==========

The flow stages use 8 threads, so the run leaves room on the 15 cores of a CI machine and stays well inside the
60-minute budget.
