SLVT share after synthesis
==========================

The chip's leakage budget allows at most 25% of the cells in SLVT. The first
synthesis (run 001) gave ABC the LVT and SLVT Liberty of the SS corner, and
it mapped 29.1% of the cells to SLVT. Most of them were ``INVx1``, which has
the same area in both flavours, so ABC takes the faster one.

Barring the SLVT inverters from ABC alone made it worse in another way. ABC
took ``CKINVDCx5p33_ASAP7_75t_SL``, a large clock inverter, for 5,593 of the
inverters, which grew the standard-cell area by 1,560 um2 and left the SLVT
share at 27.8%. Barring the SLVT buffers as well made ABC crash on the first
module::

   ABC: using cached merged SCL: /tmp/yosys-liberty-scl-cache-0/yosys_merged_ccc37e98.scl (10 files)
   ERROR: ABC failed with status B

Synthesis now bars ABC from SLVT inverters and from every clock inverter,
and leaves it free to choose SLVT for other cells. Placement repair may swap
more cells to SLVT, so the share is reported again after placement (run 004).

.. list-table::
   :header-rows: 1

   * - ABC cells barred
     - Cells
     - Area (um2, with macros)
     - SLVT share
   * - none
     - 56,965
     - 8,743
     - 29.1%
   * - ``INV*_SL``
     - 56,505
     - 10,300
     - 27.8%
   * - ``INV*_SL``, ``BUF*_SL``
     - ABC crash
     -
     -
   * - ``INV*_SL``, ``CKINV*``
     - 51,260
     - 8,460
     - 19.9%

ABC now absorbs the inverters into ``NAND2`` and ``NOR2`` cells, so the cell
count fell by 10% while the area fell by 3%.
