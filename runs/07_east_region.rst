Decomposer and recombiner held east
===================================

Run of 20:57. The decomposer and its ciphertext port registers are placed
near x = 70 um, about 210 um from the ``ct_`` pins. The decomposer
and the recombiner were held with the MAC combiner in the east corridor and the east
strip.

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - wire (m)
   * - 20:46, decomposer free
     - 9
     - 1.047
   * - 20:57, decomposer held east
     - 10
     - 1.078

Wire length rose by 3%, placed slack fell, and overflow did not improve,
so the region was taken out again at 21:15. The decomposer still sits far
from its pins, and its port timing rests on the register beside each pin.

Unchecked
---------

The run stopped at global routing.
