Gate-level simulation of the synthesized netlist
================================================

``signoff run signoff/trammel_gfs.toml --only gatesim -j 3`` ran every bench run on ``build/flow/synth.v``, the
netlist that ``make synth`` wrote from commit 20c395e, with the kit's SRAM models and cells from Liberty. It covers
design review finding R11 at gate level: every run loads a region through the SRAM wrappers, whose write masks are
tied to all ones.

What the tool said
------------------

::

   ERROR gatesim      11 of 12 items passed, 214 s
           error final/build: files.odb: there is no file build/flow/final.odb

Every one of the eleven runs passed on the synthesized netlist from three random start states and from all ones
(``synth/test=workload`` to ``synth/test=rect``: "passes from seed1, seed2, seed3, ones").

What was not run
----------------

The second half of the check, on the final netlist, needs the routed database, which does not exist yet. It stays
open until the design is routed.
