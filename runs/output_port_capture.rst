Capture clock of the output ports in the two timers
===================================================

The port budgets of rtm count from the registers' mean clock arrival. Each constraint
file sets its input and output delays with ``-reference_pin`` on one register near that
mean, so a path to an output port is captured at that register's clock pin, 425 ps
before the next edge. On release 1.1's layout the router's timer read the egress output
ports 34 ps below the sign-off's timer (``egr0_data[84]`` at +17.9 ps against +52.4 ps,
both on the sign-off's SS extraction), and the cause was not found then.

What was run
------------

Both timers read the final layout of the sign-off of record of release 1.1 (clean
checkout of fcea42c), with the sign-off's SS extraction, the SS libraries alone and the
func constraints read after the SPEF, as the sign-off reads them. The sign-off's timer is
OpenROAD's STA, given the sign-off's own database; the router's timer read the flow's
final database through the flow's setup script. Each printed the full clock path of the
setup and hold checks at ``egr0_data[84]``, and OpenROAD also the checks of a register
path that ends at its reference register. The router's timer was also run at FF on the
FF extraction. OpenROAD was run once more with the constraints read before the SPEF.

Setup at an output
------------------

OpenROAD takes the reference register
``g_egress[0].u_egress.g_entry[0].data_value[419]`` and times its clock path with the
late delays, the same ones as the launch path, and gives no reconvergence credit:

.. code-block:: text

   launch   22.3   22.3 ^ core_clk (in)
            29.0   51.4 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
   capture  22.3  873.3 ^ core_clk (in)
            29.0  902.4 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
             2.4 1247.1 ^ g_egress[0].u_egress.g_entry[0].data_value[419]$_DFF_P_/CLK
           -25.0 1222.1   clock uncertainty
             0.0 1222.1   clock reconvergence pessimism
          -425.0  797.1   output external delay
                   52.4   slack (MET)

The same register, as the end of a register path in the same session, is captured with
the early delays at 339.9 ps and 21.8 ps of credit:

.. code-block:: text

   capture  19.2  870.2 ^ core_clk (in)
            26.0  896.2 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
             1.8 1190.9 ^ g_egress[0].u_egress.g_entry[0].data_value[419]$_DFF_P_/CLK
            21.8 1187.7   clock reconvergence pessimism

The router's timer picks ``g_egress[1].u_egress.g_entry[2].data_value[387]`` as the
reference register, which arrives at the same mean time, and captures the output at its
early arrival, 340.1 ps after the edge, with 21.8 ps of credit for the shared trunk:

.. code-block:: text

   capture  13.7  864.7 ^ core_clk (in)
            31.5  896.2 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
             1.6 1191.1 ^ g_egress[1].u_egress.g_entry[2].data_value[387]$_DFF_P_/CLK
           -25.0 1166.1   clock uncertainty
            21.8 1187.9   clock reconvergence pessimism
          -425.0  762.9   output external delay
                   17.9   slack (MET)

So the record's reading is confirmed: for an output's setup check, OpenROAD takes the
reference pin's late arrival, where on-chip variation calls for the early one, and then
has no pessimism to take back. On ``egr0_data[84]`` the late and early arrivals at its
reference pin are 56.2 ps apart, and the trunk shared with the launching register, down
to ``clkbuf_leaf_9_core_clk``, is worth 27.0 ps of credit. Timed soundly on OpenROAD's
own reference register, the port has 52.4 - 56.2 + 27.0 = +23.2 ps, which is the router's
figure for it in the flow's final report (+23.1 ps). The remaining 5 ps down to +17.9 ps
is the router's other reference register, which shares less of the trunk.

Hold at an output
-----------------

The same holds the other way round. OpenROAD captures the hold check at
``egr0_data[84]`` at the reference pin's early arrival (339.9 ps), again without
credit, and reads +300.0 ps. The router's timer captures at the late arrival (396.0 ps)
with 21.8 ps of credit taken back and reads +265.7 ps. A register's own hold check at the
same pin is captured late in both timers. At FF, where output hold is tightest, the
sign-off reads +70.2 ps at ``egr0_data[87]`` and the router's timer +46.9 ps at the same
port.

Inputs
------

Paths from input ports are timed soundly by both. OpenROAD launches an input at the
reference pin's late arrival for setup (396.1 ps on ``ack0_data[0]``) and captures at the
early arrival of the end register without credit, which errs on the safe side.

Order of reading
----------------

With the constraints read before the SPEF, OpenROAD picks
``g_egress[1].u_egress.g_entry[5].data_value[258]`` as the reference register and reads
``egr0_data[84]`` at +66.4 ps and the block at +36.4 ps, again with the late arrival and
no credit. The choice of reference register follows the arrivals at the time the
constraints are read. The sign-off reads them after the SPEF, as the flow does after the
tree is built, so the sign-off's figures stand on the same choice as in this record.

Results
-------

.. list-table:: Output ports on release 1.1's layout
   :header-rows: 1

   * - Check
     - Sign-off's timer
     - Router's timer
     - Sound figure
   * - Setup at SS, ``egr0_data[84]``
     - +52.4 ps (late capture, no credit)
     - +17.9 ps (early capture, 21.8 ps credit)
     - +23.2 ps on the sign-off's reference register
   * - Worst output setup at SS
     - +52.4 ps
     - +17.9 ps
     - +17.9 ps
   * - Hold at SS, ``egr0_data[84]``
     - +300.0 ps (early capture, no credit)
     - +265.7 ps (late capture, 21.8 ps credit)
     - +270.8 ps on the sign-off's reference register
   * - Worst output hold at FF
     - +70.2 ps (``egr0_data[87]``)
     - +46.9 ps (``egr0_data[87]``)
     - +46.9 ps

The sign-off's timer is optimistic on every output port by the spread between the late
and the early arrival at the reference pin, less the credit for the trunk that the pin
shares with the launching register: about 29 ps on the egress ports of this layout, in
setup and in hold alike. The verdict of release 1.1 is not changed by it, because the
sound figures are positive, but the sign-off's +41.8 ps is not the block's worst setup.
The worst is the output setup of +17.9 ps.

The sign-off command is not changed for this. The item stands in the sign-off's pending
list with a reason that starts with "tool:", and the flow's final report and the hand-off
netlist timing (``make handoff-check``), both in the router's timer, stand in for output
ports. The top budgets its output paths with the router's figures.

Tried again on release 1.2
--------------------------

The same command (version 1.6d) read release 1.2's layout in its sign-off of record
(run record "Sign-off of record of release 1.2"). Its worst output setup at SS is
``egr0_hdr[5]`` at +53.7 ps, where the flow's final report, in the router's timer, reads
+10.6 ps for the same path, the block's worst. Internal paths agree: the sign-off's worst,
``egr_hdr[71]`` of egress lane 0 at +17.5 ps, reads +16.7 ps in the router's timer. The
capture is therefore unchanged, and the item stays pending.

Tried again on release 1.3
--------------------------

The same command (version 1.6d) read release 1.3's layout in its sign-off of record
(run record "Sign-off of record of release 1.3"). Read from that run's slack table of the
func mode, its worst output setup at SS is ``egr0_data[78]`` at +77.0 ps, where the flow's
final report, in the router's timer, reads +36.5 ps for the same port, and its worst
output hold at FF is ``egr1_data[246]`` at +67.0 ps, where the router's timer reads +50.2
ps for the outputs. The capture is unchanged, and the item stays pending.

Tried again on release 1.4
--------------------------

Read from the slack table of the func mode in release 1.4's sign-off of record (run
record "Sign-off of record of release 1.4"), the worst output setup at SS is
``egr1_hdr[87]`` at +41.7 ps, where the flow's final report reads +8.3 ps, and
``egr0_data[368]``, the block's worst output in the flow's report at +5.4 ps, reads
+45.6 ps. The capture is unchanged, and the item stays pending.

What was not checked
--------------------

Only the func mode was read. The bist and shift modes use the same reference-pin
helper and are expected to behave alike. The FF figures are the router's and the
sign-off's worst over all outputs. Of later layouts only release 1.2's worst output setup
release 1.3's worst output setup and hold, and two outputs of release 1.4 were compared.
