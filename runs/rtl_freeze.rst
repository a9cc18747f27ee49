RTL freeze
==========

The RTL is frozen at commit ``916b495`` ("Register the arbiter's grant"), the last change to ``rtl/``. From here on an RTL change needs a reason from a report, a review finding or a failing test, and its record names that reason.

Outline
-------

The first floorplan sized the core from the synthesized scan netlist at 53%, a 1,758 um square. Placement then adds its buffers and repairs, and the placed design filled 55.6% of that core. We grew the core to the plan's 1,800 um square in the same die, which brings the placed utilization to 53.0% and leaves the planned 40 um between the core and the pad rows for the 28 um supply ring.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 2,520 x 2,520 um, square
   * - core box
     - (360.00, 362.88) to (2,160.00, 2,158.38) um, 1,800.00 x 1,795.50 um (whole rows of 3.78 um)
   * - core area
     - 3,231,900 um\ :sup:`2`
   * - gap from core to pad rows
     - 40 um on every side
   * - synthesized cells
     - 32,897, of them 12 SRAMs and 75 pads
   * - scan flops at the floorplan
     - 8,589
   * - placed core cells
     - 44,944, 855,985 um\ :sup:`2`
   * - SRAMs
     - 856,014 um\ :sup:`2`
   * - placed utilization
     - 53.0%

The figures come from ``make place`` and ``make utilization CHECKS_ODB=build/fowey/5_place.odb`` on this commit's flow:

.. code-block:: text

   cells             44944
   cell_area_um2     855985
   macros            12
   macro_area_um2    856014
   core_area_um2     3231900
   utilization_pct   53.0

At the floorplan, before placement adds its buffers, the same netlist reads ``Design area 1651683 um^2 51% utilization``.

Changes after the freeze
------------------------

- ``fowey_walk``: the table read-back is registered in the walk before it crosses to the register block. The routed
  design (runs/routed_design.rst) missed setup by 3.055 ns at slow from ``table_read_slot`` through the six-way
  select of the slots' DOUT registers, which span the SRAM block, to ``read_key``, ``read_mask`` and ``read_route``
  in the register block, about a millimetre away. The entry now reaches the register block one core cycle later,
  which software cannot see: an SPI read of ``READ_KEY`` follows the ``TABLE_READ`` write by at least one SPI
  transfer. The bench passes unchanged (``signoff run --only design,bench``: 17 of 17).
