BIST pattern paths and the layout constraints
=============================================

A timing-only sign-off run (sdc, constrained, exceptions, clocks, slack, electrical) on the first
routed database, made from the RTL as it stood just before commit 2ea990a, found the BIST mode
short by 268 ps at the slow corner::

    fail setup/bist/SS: -0.26829 ns ... u_mbist.strip_cmd[48] ... to g_slice[5]...wd_in[57];
    896 of 66693 endpoints miss

Cause. Synthesis and layout repair read the functional constraints, whose case analysis holds
every collar at its functional ports. The paths from the BIST controller's strip registers through
the collar muxes to the macros' address, enable and data pins were therefore never timed by the
flow. Each strip register drives about 550 macro pins, and repair had only buffered those nets
for slew.

Fix. The flow now reads a layout constraint file that sources the shared at-speed constraints
and leaves the collar selects free, so repair sees the functional and the BIST paths at once.
Sign-off still times each mode apart with its own case analysis. The placement below is the
run ``make place`` in a clean clone on the RTL of 98aa7b6, at 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, ideal clocks
     - Functional constraints
     - Functional and BIST paths together
   * - WNS, TNS
     - +47.3 ps, 0
     - +7.3 ps, 0
   * - BIST pattern paths into the macros
     - not timed by the flow
     - +128.0 ps (``u_mbist.strip_cmd[94]`` to slice 2)
   * - Paths into the macros, worst
     - +119.4 ps
     - +121.8 ps
   * - Paths out of the macros, worst
     - +55.7 ps
     - +25.7 ps, macro read data into the collar's compare and fail flag
   * - Placed cells, area, SLVT
     - 138,571, 21,298 um2, 7.8%
     - 138,015, 21,297 um2, 7.6%

The worst paths at +7.3 ps now run in the scheduler (``u_sched.stopped`` to ``chase_wait``) and
in the tracker's modify stage. The worst path out of a macro is a BIST path, the read data
compared in the collar, so the 30 ps target of the functional macro paths is not judged by this
figure. The report does not yet separate the functional macro output paths, and the BIST mode has
not been timed again at sign-off on a routed database with this change.
