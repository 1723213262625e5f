Route 3: routed repair, macro guard, edge straps and port buffers
=================================================================

Four layouts of the same netlist followed Route 2, each through ``make grt``, a look at global route, and ``make layout``. Each fixed what the sign-off run of the one before showed.

Metal1 guard and routed repair
------------------------------

The M1.e marker of Route 1 came from a wire 0.20 um below a macro's Metal1 edge. A 0.3 um Metal1 obstruction now rings each macro before global routing. The whole sign-off run of the next layout found no DRC marker::

   PASS  drc          3 of 3 items passed, 1268 s

The functional hold miss of 0.5 ps at ``u_recip`` came from wires that detailed routing made longer than global routing had estimated. The end of detailed routing now runs the router's repair on extracted wires, in the functional and shift modes. It inserted 8 hold buffers and routed them in one round::

   [INFO RCX-0910] Routed: setup slack 0.127, total 0.000, hold slack -0.552, pins at or over limits 3.
   [INFO RCX-0911] Round 1 kept: setup slack 0.127, total 0.000, hold slack 0.065, pins at or over limits 2.

That layout also showed that the root and trunk buffers shared their names with their nets (``clk_root``, ``clk_trunk``). The netlist readers of sign-off refused the netlist, and the rtl, equiv, structure, crossings, power and ir checks could not run. The buffers are now ``clk_root_buf`` and ``clk_trunk_buf``.

Edge straps
-----------

The grid analysis of Route 2 at the timer's default activity put its worst VDD points at both core edges, where the VDD rails ran 93.6 and 97.4 um beyond the outermost VDD strap and were fed from one side. A VDD strap now stands 6 um inside each edge. On the same netlist:

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 2
     - Route 3
   * - power at default activity
     - 90.2 mW
     - 90.9 mW
   * - worst VDD drop
     - 33.8 mV, west edge
     - 16.9 mV, west strip
   * - worst VSS drop
     - 22.2 mV, west strip
     - 28.0 mV, west strip

The VSS figure moved with the placement, which the new grid changed. Both lie within the 36 mV limit.

Port buffer
-----------

The next layout failed the port check once, on the core reset::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The setup repair ahead of legalization had split the reset's input buffer, so the port drove the test-mode multiplexer and the synchronizer's reset pins directly. The tree stage now gives such an input a buffer beside its pin again. The same layout also took the updated constraints, which time each scan output against the clock of the flop that ends its chain, and the flow's own setup exceptions on the scan paths were dropped.

Results
-------

The slack check of the last layout, part of a whole sign-off run that was stopped for Route 4, failed on one path only::

   fail hold/shift/slow_1p08V_125C: -0.91299 ns (at least 0), hresetn to u_ahb_up_sync.stage1$_DFF_PP0_/D; 1 of 16931 endpoints miss

The functional constraints bound that path at 8 ns, of which 6.3 ns lie outside the block, and leave 1.7 ns for the fabric tree and the wire. Shift mode checks hold on it with both clocks in phase, and the reset must then arrive after the core tree's 1.8 ns. No layout meets both, so the repairs leave the path alone, and the conflict went back to the shift constraints (Route 4).

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 2
     - Route 3
   * - worst functional setup (slow)
     - met, only the shift paths miss
     - +0.496 ns
   * - worst functional hold (fast)
     - -0.0005 ns
     - +0.040 ns
   * - worst shift hold (slow)
     - -0.395 ns
     - -0.913 ns, the reset path alone
   * - insertion delay and skew (slow)
     - 1.432 ns, 0.354 ns
     - 1.433 ns, 0.331 ns
   * - DRC markers
     - not run
     - 0
   * - electrical
     - passed
     - passed

The whole run of the last layout was stopped after its timing, routing, power, bench and mutant checks, because the register-file gate had landed in the RTL and the layout was rebuilt (Route 4). Its drc, lvs and ir checks did not finish.
