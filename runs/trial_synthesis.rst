Trial synthesis and the slice count
===================================

The first synthesis of the whole RTL ran on the working tree just before the datapath was
committed (the state that became 6db7ee4), with the team's synthesis script at 851 ps, LVT first
and RVT and SLVT allowed, registers kept by name.

.. list-table::
   :header-rows: 1

   * - Figure
     - First synthesis
     - After the flop cuts (98aa7b6)
   * - Cells (macros aside)
     - 122,190
     - 111,979 (synthesis of the datapath revision)
   * - Flops
     - 32,008
     - 29,679
   * - Clock gates
     - 37
     - 25
   * - Cell area
     - 18,583 um2
     - 17,296 um2
   * - SLVT share
     - 7.8%
     - 4.2% to 7.7%
   * - Timing estimate
     - -79 ps, wheel to tracker
     - every path positive in the estimate

Cause. The flop count missed the scan target. With 32 chains of at most 1,000 flops, and the 87
fabric-domain flops on a chain of their own, the core flops must stay under 31,000, and 31,921 sat
on core_clk. The largest groups were the egress buffers (2 x 4,280, each entry holding its 96-bit
header), the wheel links (4,608), the tracker's per-write flops and the scheduler's stream
contexts. The cell count was 44% above the planned 85,000.

Fix. The egress entries now keep only the stream context number, the segment index and the last
byte (15 bits), and the header is rebuilt from the stream context as an entry moves into the port
register (1,100 flops). The tracker keeps a 3-bit outstanding count and an on-wheel bit per write,
and the wheel stores the list number in the end links instead of a separate field. The design now
holds 29,679 flops, so the 31 core chains carry under 960 flops each.

Slice count. ``SLICES`` stays at 8. It is the only value that gives the 47 macros, and the
sustained egress figure of 1.8 needs the eight single-port slices (the specification's estimate
for four slices is 1.5). Four slices would remove about a third of the cells, which would bring the
count near the planned 85,000 but miss both the macro count and the throughput goal. The cell
count at 8 slices stays above the plan and above the size at which a whole sign-off run is known
to fit this machine's memory. That risk is open.
