Release 1.1's metal-only change
===============================

These files are the metal-only change that added the per-engine MBIST fail
flags to release 1.1's top on its spare cells. They run at commit 16c2376,
where they stand at their own paths (``eco/mbist_flags.patch``,
``flow/eco_mbist_flags.tcl``, ``scripts/eco_design.py`` and
``signoff/acm_top_eco.toml``), with that commit's ``make eco``. The change is
part of the RTL from release 1.2 on, so no later layout uses them, and no
build or CI target reads this folder. Run r25 records the change.
