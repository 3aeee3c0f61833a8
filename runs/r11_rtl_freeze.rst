Calibration restart fix, band channel rebuilt, RTL freeze
=========================================================

The bench's new calibration vector set restarts calibration on every band (``cal_en``
cleared and set again) and compares the output with the model. It failed::

   calibration: no model stream matches, the nearest (3) differs in 2038 samples from sample 1657

``band_lms`` put the 0x7FFF seed only into the start cycle's next-state term. With
``TRAIN.delay`` above 0 that cycle is a waiting cycle, so the PRBS register kept the state of
the previous calibration and the restarted calibration trained against other symbols. A copy
of the model without the reseed matched the RTL exactly (4,000 outputs and the final
registers), and it did not converge. Calibration after a reset worked only because the reset
loads the seed. The waiting cycles now load the seed as well, and every bench run passes.

This was the last RTL change. The RTL is frozen at commit ``4eb1bb5``; a later RTL change
needs a reason from a report, a review or a failing test, written with the change.

The band channel was rebuilt from synthesis to views on the frozen RTL (26 minutes on 4 to 6
threads) and gave SIGNOFF PASS (28 checks).

.. list-table::
   :header-rows: 1

   * - band channel
     - r08
     - frozen RTL
   * - cells after synthesis
     - 34,802
     - 35,104
   * - die
     - 71.01 x 142.02 um
     - 71.28 x 142.56 um
   * - utilization (routed)
     - 53.8%
     - 53.5%
   * - setup at SS
     - +57.8 ps
     - +50.3 ps
   * - hold at FF
     - +5.1 ps
     - +4.5 ps
   * - static drop
     - 0.61%
     - 0.58%
   * - mutants, all / control
     - 86.7% / 95%
     - 90% / 95%
   * - clock latency at SS, FF (view)
     - 214.4, 133.2 ps
     - 205.1, 133.2 ps

The hold slack of +4.5 ps is under the 5 ps repair margin of the plan at FF; the sign-off
check passes, and flat timing shows what is left once the band channel sits in the top.
