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
Sign-off still times each mode apart with its own case analysis. The placement below is
``make test`` in a clean clone at commit 91b34d5 (RTL of e64e997, which differs from 98aa7b6 only
in assertions), at 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, ideal clocks
     - Functional constraints (first placement)
     - Functional and BIST paths together
   * - WNS between registers, TNS
     - +47.3 ps, 0
     - +48.1 ps, 0
   * - Worst input-port path
     - not recorded
     - +13.6 ps (``pay_data`` into the intake's payload register)
   * - Paths into the macros, worst
     - +119.4 ps, functional only
     - +123.4 ps, a BIST pattern path (``u_mbist.strip_cmd[29]`` to slice 7)
   * - Paths out of the macros, worst
     - +55.7 ps
     - +74.5 ps, macro read data into the collar's compare and fail flag
   * - Synthesised cells, placed cells, area, SLVT
     - 113,156, 138,571, 21,298 um2, 7.8%
     - 112,587, 138,387, 21,315 um2, 7.2%

A trial of the same change on a working copy of the flow scripts, before they were committed,
placed at +7.3 ps with the BIST pattern paths at +128 ps.

The worst register paths now run from the slices' link returns into the scheduler's address
queues (``g_slice[3].u_slice.link_return_kind`` to ``u_sched.queue``). The worst path out of a macro is a BIST path, the read data
compared in the collar, so the 30 ps target of the functional macro paths is not judged by this
figure. The report does not yet separate the functional macro output paths, and the BIST mode has
not been timed again at sign-off on a routed database with this change.
