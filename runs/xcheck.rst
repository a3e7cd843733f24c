Control outputs after reset, four-state
=======================================

``make xcheck`` simulates the RTL in four states from unknown flops. All
three resets are held for 200 ns with the clocks running and every other
input at 0, then released (``trst_n``, then ``cfg_rst_n``, then ``rst_n``).
From the first ``clk`` cycle after release, the nine control outputs
(``ireq_ready``, ``dreq_ready``, ``iresp_valid``, ``dresp_valid``,
``axi_arvalid``, ``axi_rready``, ``cfg_ack``, ``err_pair`` and ``tdo``) are
sampled on every falling ``clk`` edge for 4,000 cycles, and any X or Z fails
the run.

The full RTL passed. Both ports became ready after the reset sweep, and
``err_pair`` changed on every cycle::

    PASS xcheck: 9 control outputs known at each of 4000 clk cycles after reset release
         both ports ready from cycle 522, err_pair changed 3999 times

To see the check fail, ``make xcheck-broken`` copies the RTL into
``build/scan`` and ties the ``rst_n`` input of the ``clk`` reset synchronizer
to 1, so the ``clk`` domain never resets. That run failed from the first
cycle::

    FAIL ireq_ready is 0x at clk cycle 0 after reset release
    FAIL err_pair is xx at clk cycle 0 after reset release
    xcheck: 24000 unknown control output samples

===================  ==========================  ==========================
run                  RTL                         ``clk`` reset removed
===================  ==========================  ==========================
unknown samples      0                           24,000
exit status          0                           1
===================  ==========================  ==========================

Only the RTL was run. The check does not cover the data outputs, nor the
state during reset, nor a reset of one domain alone, which the testbench
covers.
