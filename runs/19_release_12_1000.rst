==============================================================
 Run 19: release 1.2, the 1.0 GHz grade from a clean checkout
==============================================================

A fresh clone of commit b27fb2d (VERSION 1.2), with no uncommitted file and an empty
build folder, was made at 23:42 into a folder of its own under /var/cache. In it:

- ``make signoff`` on the Makefile's eight threads ended with exit 0 after 2 hours 20
  minutes 6 seconds (8,406 s; detailed route 61 minutes). Its sign-off run gave::

     SIGNOFF PASS render_engine: 30 passed; not applicable: lock, frozen, antenna, levels

  and the project's own checks passed.
- ``signoff run signoff/render_engine.toml --release -j 4`` on the same build, started
  when the views existed and run beside make signoff's own sign-off run, took 31
  minutes 39 seconds and gave the same verdict.

The routed database (5_2_route.odb, sha256 a04ece42...) is release 1.1's byte for byte,
the ECO database (5_3_eco.odb, sha256 c1bc5391...) is run 18's, and the built abstract,
Liberty, SDC, cloning table, chain file and netlist equal the committed views.

Misses of this run, written down plainly:

- The lock check was not applicable in both sign-off runs, because the clone lay
  outside the folder beside which sign-off finds the locked limits and testbench. So
  this run does not stand as release 1.2's release run of the grade; it must be made
  again from a clone in the right place.
- make check-delivered-sdc was not run.
- Continuous integration ran beside it (555 s, passed).

The 1.1 GHz grade's release run was not started.

Runs 20 and 21 (runs/20_release_12_1000.rst, runs/21_release_12_1100.rst) are release
1.2's release runs of both grades, from clones beside the project's folder.
