Floorplan units and port registers
==================================

This run changed how the floorplan check finds a cell's unit, and added a
check of the registers at every port. Both checks were run on the
databases of release 1.0 (``4_place.odb`` and ``6_final.odb`` of run 028,
commit ce6b975), read where they lie, with the scripts of this change on
b3f23b3. No stage of the flow was run.

Units of the floorplan check
----------------------------

Run 028 noted that the floorplan check listed the engine's clock-tree
buffers as units of the engine band with no area. The check took a cell's
unit from the text before the first slash of its name. The clock tree names
its buffers after the net that they drive, for example
``clkbuf_4_0__f_u_engine0\/result_clk``, and in that flat name the slash is
escaped. The check therefore made a unit of ``clkbuf_4_0__f_u_engine0\``,
which the engine band's pattern ``*u_engine*`` matched.

A cell's unit is now the first level of its hierarchical name, up to the
first slash without a backslash, so those buffers belong to the top level
with the other clock-tree, repair and port buffers. The database also holds
the module tree, but from the scan stage on every scan flop sits in the top
module (5,655 in ``1_scan.odb``), so the module tree can't give a
register's unit.

To compare, the check of HEAD was copied to a scratch file and both were
run on each database with the release build as ``BUILD_DIR``::

   BUILD_DIR=<release build> CHECK_DB=<release build>/6_final.odb \
     openroad -no_splash -no_init -exit scripts/check_floorplan.tcl

.. list-table::
   :header-rows: 1

   * - Database
     - Check
     - Item lines
     - Verdict
   * - ``4_place.odb``
     - before
     - 68
     - FLOORPLAN CHECK PASS
   * - ``4_place.odb``
     - after
     - 68, the same
     - FLOORPLAN CHECK PASS
   * - ``6_final.odb``
     - before
     - 93
     - FLOORPLAN CHECK PASS
   * - ``6_final.odb``
     - after
     - 68
     - FLOORPLAN CHECK PASS

On the placed database, which has no clock tree, the output is unchanged.
On the final database, 25 lines of the engine band and 80 lines of units in
no band are gone (9 clock buffers of each Chien counter, 5 of ``u_queue``
and 3 of ``u_regs``). Some of the lines before::

   ok   unit clkbuf_0_u_engine0\ centre (66.5, 55.2), 100.0% of 0 um2 in band engine (at least 80%), no region
   ok   unit clkbuf_4_15__f_u_engine0\ centre (67.2, 61.7), 100.0% of 0 um2 in band engine (at least 80%), no region
        unit clkbuf_0_u_chien0\ centre (88.6, 86.0), 0 um2, in no band
        unit clkbuf_2_3__f_u_queue\ centre (27.3, 5.9), 1 um2, in no band
        unit top               centre (73.2, 49.4), 262 um2, in no band

The only line that differs after::

        unit top               centre (74.1, 48.8), 290 um2, in no band

Every unit's line, the band order, the regions, the halos, the pins, the
layers and the scan flops read the same before and after.

Bad inputs
~~~~~~~~~~

On an older copy of a placed database in which engine 0's cells were moved
east, the new check exits with 1::

   MISS unit u_engine0         centre (119.7, 50.7), 0.0% of 1137 um2 in band engine (at least 80%), 0.0% in its region
   MISS order u_store          centre x 79.4 in band store lies west of u_engine0 at 119.7 in band engine (1 units of earlier bands in all)
   MISS region u_chien5        123.5% of 455 um2 placed, limit 75%
   MISS halo u_delay/u_rel/u_macro 1247 cells within 2.16 um
   FLOORPLAN CHECK FAIL: 15 misses

A copy of the release ``4_place.odb`` in which the 192 cells of
``u_output`` were renamed to flat names (``u_output/x`` to ``u_output\/x``)
shows the unit lost to the top level::

   MISS units u_output         no unit of band east matches
        unit top               centre (93.8, 49.2), 146 um2, in no band
   FLOORPLAN CHECK FAIL: 1 misses

Port registers
--------------

``scripts/check_port_registers.tcl`` lists, for every input port, the first
registers that it reaches through combinational cells and buffers, and for
every output port the last registers that drive it. It walks the nets of the
database with odb, so no timing is run. Flops, latches, clock gates and the
SRAM macros count as registers (masters ``DFF*``, ``SDF*``, ``DHL*``,
``DLL*``, ``ICG*``, ``ASYNC*`` and every block). Each register is given with
its pin, its unit (found as in the floorplan check) and the centre of its
cell. You run it on the final database with::

   make check_port_registers

or on any database with ``CHECK_DB``, from the project's root::

   CHECK_DB=build/barcoo_rsd/4_place.odb openroad -no_splash -no_init -exit scripts/check_port_registers.tcl

The units come from the bands of the flow's settings.

.. list-table::
   :header-rows: 1

   * - Ports
     - Registers must lie in
     - Also accepted
   * - ``in_*``
     - the west band (``u_syndrome``, ``u_input``, ``u_updater``,
       ``u_tracker``, ``u_queue``)
     -
   * - ``out_*``
     - the east band (``u_forney``, ``u_output``)
     -
   * - ``axi_*``, clock and reset included
     - ``u_regs``
     - an input bit without load, a tie cell of ``u_regs``
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - not judged
     -

The register map ignores address bits 1 to 0, data bits above the widest
field and three of the four strobes, and bit 0 of a response is always low,
so those AXI ports have no register. A port that reaches another port
through logic alone, a stream port without register, a missing port and a
port of no interface are misses. The check ends with ``PORT REGISTER CHECK
PASS`` or ``PORT REGISTER CHECK FAIL: n misses`` and exits with 1 on a miss,
on a missing database and on a database that can't be read. A port with more
than four registers in one unit gets one row for that unit, with the mean
centre, and a port that is not judged gets only its count.

It took 2.4 s on ``6_final.odb`` and 1.0 s on ``4_place.odb``, so it runs
in CI on the placed database as the step ``ports``, beside the floorplan
check, and in the sign-off steps on the final database.

Release 1.0
~~~~~~~~~~~

On the final database of release 1.0 the check fails::

   in_valid             in   u_input/port_valid$_SDFF_PN0_                      D      u_input        9.75   73.58
   in_valid             in   32 registers                                       D      u_regs        70.40   16.71
   MISS in_valid reaches 32 of u_regs, first u_regs/counter\[128\]$_SDFFE_PP0P_
   in_start             in   u_input/port_start$_SDFF_PN0_                      D      u_input       10.66   73.31
   in_start             in   32 registers                                       D      u_regs        70.40   16.71
   MISS in_start reaches 32 of u_regs, first u_regs/counter\[128\]$_SDFFE_PP0P_
   PORT REGISTER CHECK FAIL: 2 misses

The 32 registers are the DROPPED counter (``counter[159:128]``). The input
stage forms its ``event_dropped`` strobe from ``in_valid`` and ``in_start``
in logic, and the strobe runs across the core to the counter's adder in
``u_regs``. The path on the final database, from the port::

   hold5631 (BUFx2), input74 (BUFx4), u_input/_1407_ (INVx1), u_input/_1408_ (AOI21x1),
   net event_dropped, u_regs/wire3327 and wire3326 (BUFx6f), u_regs/_2750_ (OAI21x1),
   u_regs/_2751_ (AOI21x1), u_regs/counter\[159\]$_SDFFE_PP0P_ pin D

Every other port passes. The placed database gives the same two misses and
the same rows, except that the scan ports are not stitched yet (``scan_in``
without load, ``scan_out`` tied low) and the clock reaches 4,706 registers.
The check passes once ``in_valid`` and ``in_start`` end only in registers of
the input stage. To see that, a copy of the release ``4_place.odb`` had the
one load of ``event_dropped`` outside ``u_input`` (``u_regs/wire3327``)
disconnected::

   in_valid             in   u_input/port_valid$_SDFF_PN0_                      D      u_input        9.75   73.58
   in_start             in   u_input/port_start$_SDFF_PN0_                      D      u_input       10.66   73.31
   PORT REGISTER CHECK PASS

and it exited with 0. A copy with ``out_fail`` renamed to ``out_failed``
gave ``MISS port out_fail is not in the database`` and ``MISS port
out_failed is of no interface``, a database that does not exist gave
``PORT REGISTER CHECK FAIL: ... does not exist``, and a truncated database
stopped on the reader's error. Each exited with 1.

Ports of release 1.0
~~~~~~~~~~~~~~~~~~~~

The tables give the registers of every port on the final database of
release 1.0, one row for a bus whose bits go to the same register bits
(``[k]`` stands for the port's bit). Positions are cell centres in um.

.. list-table:: Input stream, first registers
   :header-rows: 1

   * - Port
     - Register
     - Pin
     - Unit
     - x
     - y
   * - ``in_valid``
     - ``u_input/port_valid``
     - D
     - ``u_input``
     - 9.8
     - 73.6
   * - ``in_valid``
     - DROPPED, ``u_regs/counter[159:128]`` (miss)
     - D
     - ``u_regs``
     - 70.4
     - 16.7
   * - ``in_start``
     - ``u_input/port_start``
     - D
     - ``u_input``
     - 10.7
     - 73.3
   * - ``in_start``
     - DROPPED, ``u_regs/counter[159:128]`` (miss)
     - D
     - ``u_regs``
     - 70.4
     - 16.7
   * - ``in_hard[31:0]``
     - ``u_input/port_hard[k]``
     - D
     - ``u_input``
     - 3.4 to 9.3
     - 73.3 to 77.9
   * - ``in_rel[15:0]``
     - ``u_input/port_rel[k]``
     - D
     - ``u_input``
     - 3.1 to 8.6
     - 72.8 to 74.9
   * - ``in_weak[11:0]``
     - ``u_input/port_weak[k]``
     - D
     - ``u_input``
     - 3.4 to 4.2
     - 75.2 to 79.2

.. list-table:: Output stream, last registers
   :header-rows: 1

   * - Port
     - Register
     - Pin
     - Unit
     - x
     - y
   * - ``out_valid``
     - ``u_output/out_valid``
     - QN
     - ``u_output``
     - 156.2
     - 12.0
   * - ``out_start``
     - ``u_output/out_start``
     - QN
     - ``u_output``
     - 156.3
     - 9.6
   * - ``out_data[31:0]``
     - ``u_output/out_data[k]``
     - QN
     - ``u_output``
     - 156.1 to 156.2
     - 9.9 to 37.9
   * - ``out_fail``
     - ``u_output/out_fail``
     - QN
     - ``u_output``
     - 156.3
     - 29.3
   * - ``out_corrections[3:0]``
     - ``u_output/out_corrections[k]``
     - QN
     - ``u_output``
     - 156.2
     - 39.3 to 43.1
   * - ``out_winner[2:0]``
     - ``u_output/out_winner[k]``
     - QN
     - ``u_output``
     - 156.2
     - 44.4 to 45.0

Every AXI port ends in ``u_regs``:

.. list-table:: AXI4-Lite
   :header-rows: 1

   * - Port
     - Registers
     - Pins
     - x
     - y
   * - ``axi_aclk``
     - 60 registers
     - CLK
     - 73.2
     - 5.4
   * - ``axi_aresetn``
     - 13 registers
     - D, ENA
     - 72.7
     - 3.6
   * - ``axi_awaddr[7:2]``
     - 9 registers each
     - D, ENA
     - 74.4 to 74.5
     - 3.7 to 4.2
   * - ``axi_awaddr[1:0]``, ``axi_araddr[1:0]``
     - no load
     -
     -
     -
   * - ``axi_awvalid``
     - 18 registers
     - D, ENA
     - 72.2
     - 4.1
   * - ``axi_awready``
     - ``u_regs/axi_awready``
     - QN
     - 71.2
     - 2.8
   * - ``axi_wdata[4:0]``
     - ``u_regs/data_reg[k]``, ``u_regs/clear_mask[k]``
     - D
     - 74.3 to 79.8
     - 2.6 to 5.0
   * - ``axi_wdata[0]``
     - ``u_regs/control_bypass``
     - D
     - 71.9
     - 5.3
   * - ``axi_wdata[1]``
     - ``u_regs/control_hard_only``
     - D
     - 72.0
     - 4.7
   * - ``axi_wdata[31:5]``, ``axi_wstrb[3:1]``
     - no load
     -
     -
     -
   * - ``axi_wstrb[0]``
     - 8 registers
     - D, ENA
     - 76.3
     - 3.9
   * - ``axi_wvalid``
     - 20 registers
     - D, ENA
     - 75.5
     - 3.7
   * - ``axi_wready``
     - ``u_regs/axi_wready``
     - QN
     - 77.9
     - 2.8
   * - ``axi_bresp[1]``
     - ``u_regs/axi_bresp[1]``
     - QN
     - 70.2
     - 3.6
   * - ``axi_bresp[0]``, ``axi_rresp[0]``
     - tie cell ``u_regs/_2752_``
     - L
     - 81.0
     - 2.6
   * - ``axi_bvalid``
     - ``u_regs/axi_bvalid``
     - QN
     - 70.2
     - 2.6
   * - ``axi_bready``
     - ``u_regs/axi_awready``, ``u_regs/axi_wready``, ``u_regs/axi_bvalid``
     - D
     - 70.2 to 77.9
     - 2.6 to 2.8
   * - ``axi_araddr[7:2]``
     - 33 registers each
     - D
     - 72.5
     - 6.7
   * - ``axi_arvalid``
     - 35 registers
     - D
     - 72.6
     - 6.5
   * - ``axi_arready``
     - ``u_regs/axi_arready``
     - QN
     - 74.7
     - 2.8
   * - ``axi_rdata[31:0]``
     - ``u_regs/axi_rdata[k]``
     - QN
     - 68.9 to 75.8
     - 2.6 to 10.4
   * - ``axi_rresp[1]``
     - ``u_regs/axi_rresp[1]``
     - QN
     - 72.4
     - 2.6
   * - ``axi_rvalid``
     - ``u_regs/axi_rvalid``
     - QN
     - 75.0
     - 3.6
   * - ``axi_rready``
     - ``u_regs/axi_arready``, ``u_regs/axi_rvalid``
     - D
     - 74.7 to 75.0
     - 2.8 to 3.6

The clock reaches 4,711 registers in 22 units (the top level's one is a
scan lockup latch), ``rst_n`` 619 registers in 21 units and ``scan_en``
5,673. The scan ports are not judged.

.. list-table:: Scan chains, first and last registers
   :header-rows: 1

   * - Chain
     - ``scan_in`` register
     - Unit
     - ``scan_out`` register
     - Unit
   * - 0
     - ``u_forney/g_lambda[0].coef[3]``
     - ``u_forney``
     - ``u_forney/g_lambda[1].coef[1]``
     - ``u_forney``
   * - 1
     - ``u_chien4/g_lane[0].term[39]``
     - ``u_chien4``
     - ``u_chien4/g_lane[0].term[33]``
     - ``u_chien4``
   * - 2
     - ``u_chien4/count_rel[14]``
     - ``u_chien4``
     - ``u_chien4/metric_total[2]``
     - ``u_chien4``
   * - 3
     - ``u_delay/u_rel/read_data[27]``
     - ``u_delay``
     - ``u_chien4/metric_total[4]``
     - ``u_chien4``
   * - 4
     - ``u_chien0/count_rel[13]``
     - ``u_chien0``
     - ``u_chien0/metric_total[1]``
     - ``u_chien0``
   * - 5
     - ``u_chien0/g_lane[0].term[35]``
     - ``u_chien0``
     - ``u_chien0/g_lane[0].term[45]``
     - ``u_chien0``
   * - 6
     - ``u_chien0/shadow_coef[36]``
     - ``u_chien0``
     - ``u_regs/axi_rdata[7]``
     - ``u_regs``
   * - 7
     - ``u_engine0/theta[2][29]``
     - ``u_engine0``
     - ``u_engine0/result_lambda[32]``
     - ``u_engine0``
   * - 8
     - ``u_syndrome/accumulator[64]``
     - ``u_syndrome``
     - ``u_syndrome/accumulator[65]``
     - ``u_syndrome``
   * - 9
     - ``u_syndrome/accumulator[89]``
     - ``u_syndrome``
     - ``u_syndrome/accumulator[72]``
     - ``u_syndrome``
   * - 10
     - ``u_syndrome/accumulator[97]``
     - ``u_syndrome``
     - ``u_syndrome/accumulator[90]``
     - ``u_syndrome``
   * - 11
     - ``u_syndrome/accumulator[115]``
     - ``u_syndrome``
     - ``u_syndrome/accumulator[92]``
     - ``u_syndrome``

Register names are given without Yosys's cell suffix (``$_DFF_P_`` and
the like) and without the escapes of the database.

Not checked
-----------

The RTL that registers the dropped-beat strobe in the input stage is not
part of this run, so the check has not been seen to pass on a rebuilt
database. Until that change lands, the ``ports`` step fails in CI and in the
sign-off steps on the two misses above. Neither ``make signoff`` nor the CI
script was run whole. ``make check_port_registers`` was run on a folder that
links the release ``6_final.odb``, with ``make -o`` on the database, and
exited with the check's failure. The two-engine setting, whose second engine
is named ``g_engine1.u_engine1``, was not built.
