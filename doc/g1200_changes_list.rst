.. Written by make grade-note from grade/g1200_note.py. Do not edit it by hand, edit the
   script or its inputs and run make grade-note again. Inputs (SHA-256, first 12 digits):

   605fdc13a5f4  build/signoff-runs/cle_slice.8/report.json
   928ffb2cc5ee  build/flow/cle_slice/results/asap7/cle_slice/base/6_final.v
   7cdde4560c5e  build/signoff-runs/cle_slice_1200.1/report.json
   a424afeb0b1e  build/flow/cle_slice/results/asap7/cle_slice/g1200/6_final.v
   8fc623e49042  build/signoff-runs/ongole_cle.5/report.json
   2e4101b5596d  build/flow/ongole_cle/results/asap7/ongole_cle/base/6_final.v
   eba878cf677c  build/signoff-runs/ongole_cle_1200.1/report.json
   d4f7d87f0595  build/flow/ongole_cle/results/asap7/ongole_cle/g1200e/6_final.v

.. g1200-note runs begins

.. list-table:: Sign-off runs
   :header-rows: 1

   * - Level
     - Build
     - Run
     - Verdict
   * - ``cle_slice``
     - A0
     - cle_slice.8
     - PASS
   * - ``cle_slice``
     - 1.2 GHz grade
     - cle_slice_1200.1
     - FAIL
   * - ``ongole_cle``
     - A0
     - ongole_cle.5
     - PASS
   * - ``ongole_cle``
     - 1.2 GHz grade
     - ongole_cle_1200.1
     - FAIL

.. g1200-note runs ends

.. g1200-note timing begins

.. list-table:: Timing of ``cle_slice``
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - A0
     - 1.2 GHz grade
     - Change
   * - Clock period (ps)
     - 909.0
     - 833.0
     - -76.0
   * - Setup slack, func mode at SS (ps)
     - +18.2
     - +13.5
     - -4.7
   * - Setup slack, func mode at TT (ps)
     - +121.6
     - +93.1
     - -28.5
   * - Setup slack, func mode at FF (ps)
     - +170.6
     - +129.5
     - -41.1
   * - Setup slack, worst of every mode and corner (ps)
     - +18.2
     - +13.5
     - -4.7
   * - Hold slack, func mode at SS (ps)
     - +33.5
     - +17.9
     - -15.6
   * - Hold slack, func mode at TT (ps)
     - +18.5
     - +18.6
     - +0.1
   * - Hold slack, func mode at FF (ps)
     - +6.9
     - +8.8
     - +1.9
   * - Hold slack, worst of every mode and corner (ps)
     - +6.9
     - +8.8
     - +1.9

.. list-table:: Timing of ``ongole_cle``
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - A0
     - 1.2 GHz grade
     - Change
   * - Clock period (ps)
     - 909.0
     - 833.0
     - -76.0
   * - Setup slack, func mode at SS (ps)
     - +12.9
     - +6.2
     - -6.7
   * - Setup slack, func mode at TT (ps)
     - +140.5
     - +120.1
     - -20.4
   * - Setup slack, func mode at FF (ps)
     - +212.6
     - +171.1
     - -41.5
   * - Setup slack, worst of every mode and corner (ps)
     - +12.9
     - +6.2
     - -6.7
   * - Hold slack, func mode at SS (ps)
     - +33.0
     - +21.7
     - -11.3
   * - Hold slack, func mode at TT (ps)
     - +19.8
     - +12.7
     - -7.1
   * - Hold slack, func mode at FF (ps)
     - +13.4
     - +8.0
     - -5.4
   * - Hold slack, worst of every mode and corner (ps)
     - +13.4
     - +8.0
     - -5.4

.. g1200-note timing ends

.. g1200-note clock begins

.. list-table:: Clock tree of ``cle_slice``
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - A0
     - 1.2 GHz grade
     - Change
   * - Insertion delay of clk at SS (ps)
     - 299.4
     - 306.2
     - +6.8
   * - Insertion delay of clk at TT (ps)
     - 216.1
     - 220.7
     - +4.6
   * - Insertion delay of clk at FF (ps)
     - 168.4
     - 172.0
     - +3.6
   * - Clock skew (ps)
     - 41.2
     - 48.7
     - +7.5
   * - Port skew (ps)
     - 19.0
     - 15.4
     - -3.6
   * - Clock slew (ps)
     - 43.6
     - 39.7
     - -3.9

.. list-table:: Clock tree of ``ongole_cle``
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - A0
     - 1.2 GHz grade
     - Change
   * - Insertion delay of clk at SS (ps)
     - 869.0
     - 858.8
     - -10.2
   * - Insertion delay of clk at TT (ps)
     - 623.8
     - 619.0
     - -4.8
   * - Insertion delay of clk at FF (ps)
     - 481.7
     - 479.2
     - -2.5
   * - Insertion delay of hclk at SS (ps)
     - 187.4
     - 188.6
     - +1.2
   * - Insertion delay of hclk at TT (ps)
     - 136.7
     - 136.5
     - -0.2
   * - Insertion delay of hclk at FF (ps)
     - 107.1
     - 106.2
     - -0.9
   * - Clock skew (ps)
     - 79.3
     - 99.6
     - +20.3
   * - Port skew (ps)
     - 38.8
     - 39.2
     - +0.4
   * - Clock slew (ps)
     - 39.0
     - 35.0
     - -4.0

.. g1200-note clock ends

.. g1200-note mix begins

.. list-table:: Threshold voltage mix and hold buffers of ``cle_slice``, from 6_final.v
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - A0
     - 1.2 GHz grade
     - Change
   * - RVT cells
     - 21,536 (72.4%)
     - 24,116 (70.2%)
     - +2,580 (share -2.2 points)
   * - LVT cells
     - 8,211 (27.6%)
     - 10,241 (29.8%)
     - +2,030 (share +2.2 points)
   * - SLVT cells
     - 0 (0.0%)
     - 0 (0.0%)
     - 0
   * - Logic cells
     - 29,747
     - 34,357
     - +4,610 (+15.5%)
   * - Hold buffers
     - 1,556 (5.2%)
     - 2,024 (5.9%)
     - +468 (share +0.7 points)
   * - Macros and blocks, not counted above
     - 8
     - 8
     - 0

.. list-table:: Threshold voltage mix and hold buffers of ``ongole_cle``, from 6_final.v
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - A0
     - 1.2 GHz grade
     - Change
   * - RVT cells
     - 28,799 (72.0%)
     - 30,333 (70.2%)
     - +1,534 (share -1.7 points)
   * - LVT cells
     - 11,221 (28.0%)
     - 6,079 (14.1%)
     - -5,142 (share -14.0 points)
   * - SLVT cells
     - 0 (0.0%)
     - 6,774 (15.7%)
     - +6,774 (share +15.7 points)
   * - Logic cells
     - 40,020
     - 43,186
     - +3,166 (+7.9%)
   * - Hold buffers
     - 5,308 (13.3%)
     - 6,158 (14.3%)
     - +850 (share +1.0 points)
   * - Macros and blocks, not counted above
     - 8
     - 8
     - 0

.. g1200-note mix ends

.. g1200-note area begins

.. list-table:: Area and routing of ``cle_slice``
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - A0
     - 1.2 GHz grade
     - Change
   * - Synthesized cells
     - 21,349
     - 22,390
     - +1,041 (+4.9%)
   * - Placed cells
     - 29,747
     - 34,357
     - +4,610 (+15.5%)
   * - Standard cell area (µm²)
     - 4,315.1
     - 4,698.2
     - +383.1 (+8.9%)
   * - Utilisation (%)
     - 47.8
     - 48.9
     - +1.1
   * - Wire length (µm)
     - 335,946
     - 335,714
     - -232 (-0.07%)
   * - Vias
     - 345,372
     - 357,727
     - +12,355 (+3.6%)

.. list-table:: Area and routing of ``ongole_cle``
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - A0
     - 1.2 GHz grade
     - Change
   * - Synthesized cells
     - 22,485
     - 22,222
     - -263 (-1.2%)
   * - Placed cells
     - 40,020
     - 43,186
     - +3,166 (+7.9%)
   * - Standard cell area (µm²)
     - 5,839.7
     - 6,036.5
     - +196.8 (+3.4%)
   * - Utilisation (%)
     - 75.3
     - 75.4
     - +0.1
   * - Wire length (µm)
     - 605,077
     - 597,985
     - -7,092 (-1.2%)
   * - Vias
     - 385,251
     - 409,585
     - +24,334 (+6.3%)

.. g1200-note area ends

.. g1200-note power begins

.. list-table:: Power of ``cle_slice``
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - A0
     - 1.2 GHz grade
     - Change
   * - Total power (mW)
     - 59.24
     - 64.83
     - +5.59 (+9.4%)
   * - Internal power (mW)
     - 29.25
     - 32.29
     - +3.04 (+10.4%)
   * - Switching power (mW)
     - 4.94
     - 5.34
     - +0.40 (+8.1%)
   * - Clock power (mW)
     - 1.99
     - 2.42
     - +0.43 (+21.6%)
   * - Macro power (mW)
     - 49.21
     - 53.57
     - +4.36 (+8.9%)
   * - Leakage power (µW)
     - 1,043.1
     - 1,045.5
     - +2.4 (+0.23%)
   * - IR drop (mV)
     - 1.57
     - 1.79
     - +0.22
   * - IR drop, share of the supply (%)
     - 0.22
     - 0.26
     - +0.04

.. list-table:: Power of ``ongole_cle``
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - A0
     - 1.2 GHz grade
     - Change
   * - Total power (mW)
     - 486.96
     - 13.88
     - -473.08 (-97.2%)
   * - Internal power (mW)
     - 7.69
     - 8.18
     - +0.49 (+6.4%)
   * - Switching power (mW)
     - 5.35
     - 5.60
     - +0.25 (+4.7%)
   * - Clock power (mW)
     - 3.56
     - 3.38
     - -0.18 (-5.1%)
   * - Macro power (mW)
     - 473.90
     - 0.00
     - -473.90 (-100.0%)
   * - Leakage power (µW)
     - 21.2
     - 100.1
     - +78.9 (+372.3%)
   * - IR drop (mV)
     - 8.13
     - 1.75
     - -6.38
   * - IR drop, share of the supply (%)
     - 1.16
     - 0.25
     - -0.91

.. g1200-note power ends

.. g1200-note bench begins

.. list-table:: Testbench cycles of ``cle_slice``
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - A0
     - 1.2 GHz grade
     - Change
   * - Query, cycles
     - 52
     - 52
     - 0
   * - Latency, cycles
     - 23
     - 23
     - 0

.. list-table:: Testbench cycles of ``ongole_cle``
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - A0
     - 1.2 GHz grade
     - Change
   * - Query, cycles
     - 52
     - 52
     - 0
   * - Latency, cycles
     - 23
     - 23
     - 0

.. g1200-note bench ends
