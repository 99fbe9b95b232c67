Short writes over draws
=======================

The specification's section Short writes gives the rate of writes of 1 to 4 segments
from ``make figures``, which runs the testbench with its seed 1: one draw of write sizes
and nodes. This run repeats that measurement for 60 draws, to give the spread of a single
window about the figures of one draw.

What was run
------------

The RTL and testbench of 069f1e1, unchanged. For each seed from 1 to 60, three runs at a
time, each with its own folder::

   make figures FIGURE_DIR=<folder of seed N> \
     FIGURE_SHORT_RUN="+test=short +writes=3000 +seed=N"

Each call runs ``test=short`` with 3,000 writes under the specification's conditions with
8 slices and with 4 (and the 4-slice workload, not used here). Every one of the 120
short-write runs ended with ``BENCH PASS`` and gave all four figures; the check of
``make figures`` passed for all 60 calls. The seed changes the write sizes, which three of
the four replicas are live, the nodes, the start PSNs, the payload data and the phase of
the fabric clock against the core clock; the simulator's own seed stayed 1. The
steady window (8,000 cycles that start once every write slot has been busy for 1,000
cycles) and the window while the slots fill (8,000 cycles that start 1,000 cycles after
the first completion) are placed by the testbench as in every run of ``make figures``.

Not run: windows after the steady window. The testbench measures one steady window per
run, so whether the rate drifts later in a run was not measured here.

Spread
------

.. list-table::
   :header-rows: 1

   * - Figure (60 draws)
     - 8 slices
     - 4 slices
   * - Steady rate, segments per cycle
     - 0.634 to 0.688, mean 0.665, seed 1 0.664
     - 0.630 to 0.691, mean 0.665, seed 1 0.667
   * - Steady rate, 4th lowest and 4th highest
     - 0.644 and 0.680
     - 0.641 and 0.683
   * - Rate while the slots fill
     - 0.696 to 0.751, mean 0.723, seed 1 0.727
     - 0.702 to 0.753, mean 0.723, seed 1 0.725
   * - Start of the steady window after the first completion, cycles
     - 5,603 to 6,606, mean 5,985, seed 1 6,227
     - 5,494 to 6,534, mean 6,019, seed 1 6,193
   * - Fewest busy slots in the steady window
     - 254 in every draw
     - 254 in every draw

Seed 1's figures lie within 0.002 of the mean of the 60 draws for the steady rate and
within 0.004 for the filling rate, so they stand as the figures of the specification. A
single steady window of another draw lies up to 5.5% below or 3.6% above them, and the
specification and the README give that spread as 0.63 to 0.69, and 0.70 to 0.75 while the
slots fill. Eight and four slices give the same rates within the spread, as they do for
seed 1.

Figures of each draw
--------------------

The columns are the seed, then for 8 slices and then for 4 slices the steady rate, the
rate while the slots fill and the steady window's start, as the runs' ``FIGURE`` lines
gave them:

.. code-block:: text

         8 slices                 4 slices
   seed   steady filling   start   steady filling   start
      1    0.664   0.727    6227    0.667   0.725    6193
      2    0.682   0.728    5949    0.691   0.726    5987
      3    0.679   0.741    6318    0.681   0.739    5726
      4    0.671   0.718    6219    0.672   0.718    5739
      5    0.678   0.722    6161    0.683   0.723    5494
      6    0.667   0.719    6136    0.664   0.719    6534
      7    0.657   0.727    5878    0.660   0.728    5823
      8    0.670   0.730    5624    0.669   0.727    5886
      9    0.659   0.721    5846    0.660   0.724    6034
     10    0.646   0.731    5730    0.643   0.738    6001
     11    0.634   0.719    5790    0.630   0.714    5981
     12    0.657   0.709    6168    0.651   0.705    5574
     13    0.666   0.717    5821    0.662   0.712    5922
     14    0.658   0.716    5814    0.661   0.719    5766
     15    0.649   0.712    6170    0.655   0.717    6290
     16    0.670   0.733    5963    0.669   0.729    5991
     17    0.664   0.706    5775    0.662   0.703    6426
     18    0.674   0.720    5603    0.674   0.720    5933
     19    0.666   0.702    5682    0.667   0.703    6293
     20    0.662   0.742    5988    0.662   0.743    5976
     21    0.643   0.720    5705    0.642   0.728    6167
     22    0.668   0.696    6193    0.672   0.702    5812
     23    0.657   0.726    5912    0.659   0.725    6337
     24    0.680   0.721    5654    0.686   0.725    5961
     25    0.660   0.720    6294    0.662   0.717    6051
     26    0.679   0.706    6130    0.676   0.708    6143
     27    0.635   0.707    5894    0.636   0.707    6055
     28    0.654   0.727    6183    0.658   0.723    5871
     29    0.673   0.728    6209    0.673   0.724    5948
     30    0.671   0.734    5646    0.673   0.733    5995
     31    0.680   0.720    5837    0.679   0.717    6109
     32    0.668   0.710    5737    0.672   0.711    5937
     33    0.678   0.726    5858    0.680   0.729    5697
     34    0.666   0.715    6231    0.662   0.712    5917
     35    0.688   0.727    5696    0.678   0.725    6338
     36    0.648   0.722    5748    0.641   0.719    5728
     37    0.656   0.740    6214    0.656   0.743    6082
     38    0.662   0.718    6257    0.658   0.714    5917
     39    0.676   0.717    5863    0.673   0.713    5700
     40    0.661   0.726    6135    0.661   0.722    6111
     41    0.658   0.727    6029    0.659   0.734    6494
     42    0.644   0.716    5629    0.637   0.720    6394
     43    0.670   0.751    6069    0.672   0.753    5968
     44    0.677   0.729    5704    0.683   0.731    6240
     45    0.670   0.715    6218    0.671   0.715    5969
     46    0.674   0.709    5979    0.673   0.707    5864
     47    0.677   0.739    6077    0.677   0.735    6434
     48    0.668   0.740    5635    0.665   0.743    5833
     49    0.663   0.716    6138    0.660   0.721    6005
     50    0.668   0.732    5919    0.664   0.733    6148
     51    0.662   0.728    5923    0.656   0.733    6056
     52    0.662   0.720    6206    0.665   0.719    5891
     53    0.645   0.713    5762    0.649   0.710    5886
     54    0.665   0.719    5743    0.671   0.718    5701
     55    0.673   0.737    6277    0.678   0.739    6028
     56    0.658   0.721    5929    0.655   0.716    6340
     57    0.663   0.745    6465    0.666   0.740    6149
     58    0.674   0.721    6010    0.675   0.722    5940
     59    0.661   0.727    6550    0.661   0.733    6078
     60    0.671   0.716    6606    0.670   0.710    6272
