Sign-off of the ECO routes
==========================

Route C was finished by the ECO of record "ECO detailed route and DRT-1010" (section Rebuffer chains and long wires) and signed off by ``make signoff``, which runs ``signoff run signoff/fowey.toml --record`` and then the project's own checks. The run used the build of earlier sessions. Every stage up to the detailed route matched the committed files by content, so make rebuilt only the ECO's result, the final database and the GDS. It was not run from a clean checkout.

Eco 7
-----

``make signoff THREADS=6`` on commit 25fe1e8 (eco 7, taken into the build by hand as that record says):

.. code-block:: text

   PASS  slack        57 of 57 items passed, 627 s
   OPEN  electrical   25 of 28 items passed, 607 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_walk.slot[0].u_route.u_macro/A_DIN[3] 0.639 ns (at most 0.5952)
   PASS  gatesim      24 of 24 items passed, 979 s
   PASS  lvs          24 of 24 items passed, 2514 s

Timing per mode and corner, from sign-off's reports (slack in ns, TNS 0 everywhere):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Worst setup endpoint
     - Hold
     - Worst hold endpoint
   * - func and mbist, slow
     - +0.083
     - ``u_registers.u_walk_first_gate`` clock gate enable
     - +0.256
     - ``u_arbiter.packet[2]`` scan data
   * - func and mbist, typical
     - +2.746
     - ``u_registers.packet_count[21]``
     - +0.137
     - ``u_arbiter.packet[2]`` scan data
   * - func and mbist, fast
     - +4.176
     - ``u_registers.packet_count[21]``
     - +0.056
     - ``u_arbiter.packet[2]`` scan data
   * - shift, slow, typical and fast
     - +4.972, +7.318, +8.484
     - ``spi_miso`` output
     - +0.256, +0.137, +0.056
     - ``u_arbiter.packet[2]`` scan data
