.. Written by make grade-note from grade/g1200_note.py. Do not edit it by hand, edit the
   script or its inputs and run make grade-note again. Inputs (SHA-256, first 12 digits):

   5485fd4efbcd  build/signoff-runs/cle_slice.10/report.json
   928ffb2cc5ee  build/flow/cle_slice/results/asap7/cle_slice/base/6_final.v
   471165a3a9a0  build/signoff-runs/cle_slice_1200.4/report.json
   d46d925d8608  build/flow/cle_slice/results/asap7/cle_slice/g1200e/6_final.v
   603fcbebd65a  build/signoff-runs/ongole_cle.7/report.json
   2e4101b5596d  build/flow/ongole_cle/results/asap7/ongole_cle/base/6_final.v
   082e3b5a535d  build/signoff-runs/ongole_cle_1200.4/report.json
   12b8f857dbed  build/flow/ongole_cle/results/asap7/ongole_cle/g1200e/6_final.v

.. g1200-note runs begins

.. list-table:: Sign-off runs
   :header-rows: 1

   * - Level
     - Build
     - Run
     - Verdict
   * - ``cle_slice``
     - A0
     - cle_slice.10
     - PASS
   * - ``cle_slice``
     - 1.2 GHz grade
     - cle_slice_1200.4
     - PASS
   * - ``ongole_cle``
     - A0
     - ongole_cle.7
     - PASS
   * - ``ongole_cle``
     - 1.2 GHz grade
     - ongole_cle_1200.4
     - PASS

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
     - +23.8
     - +5.6
   * - Setup slack, func mode at TT (ps)
     - +121.6
     - +99.0
     - -22.6
   * - Setup slack, func mode at FF (ps)
     - +170.6
     - +134.8
     - -35.8
   * - Setup slack, worst of every mode and corner (ps)
     - +18.2
     - +23.8
     - +5.6
   * - Hold slack, func mode at SS (ps)
     - +33.5
     - +22.1
     - -11.4
   * - Hold slack, func mode at TT (ps)
     - +18.5
     - +17.9
     - -0.6
   * - Hold slack, func mode at FF (ps)
     - +6.9
     - +8.9
     - +2.0
   * - Hold slack, worst of every mode and corner (ps)
     - +6.9
     - +8.9
     - +2.0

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
     - +2.4
     - -10.5
   * - Setup slack, func mode at TT (ps)
     - +140.5
     - +124.7
     - -15.8
   * - Setup slack, func mode at FF (ps)
     - +212.6
     - +178.0
     - -34.6
   * - Setup slack, worst of every mode and corner (ps)
     - +12.9
     - +2.4
     - -10.5
   * - Hold slack, func mode at SS (ps)
     - +33.0
     - +26.3
     - -6.7
   * - Hold slack, func mode at TT (ps)
     - +19.8
     - +15.7
     - -4.1
   * - Hold slack, func mode at FF (ps)
     - +13.4
     - +0.7
     - -12.7
   * - Hold slack, worst of every mode and corner (ps)
     - +13.4
     - +0.7
     - -12.7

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
     - 320.1
     - +20.7
   * - Insertion delay of clk at TT (ps)
     - 216.1
     - 231.1
     - +15.0
   * - Insertion delay of clk at FF (ps)
     - 168.4
     - 180.1
     - +11.7
   * - Clock skew (ps)
     - 41.2
     - 40.9
     - -0.3
   * - Port skew (ps)
     - 19.0
     - 17.6
     - -1.4
   * - Clock slew (ps)
     - 43.6
     - 41.9
     - -1.7

.. list-table:: Clock tree of ``ongole_cle``
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - A0
     - 1.2 GHz grade
     - Change
   * - Insertion delay of clk at SS (ps)
     - 869.0
     - 842.3
     - -26.7
   * - Insertion delay of clk at TT (ps)
     - 623.8
     - 598.1
     - -25.7
   * - Insertion delay of clk at FF (ps)
     - 481.7
     - 456.8
     - -24.9
   * - Insertion delay of hclk at SS (ps)
     - 187.4
     - 185.7
     - -1.7
   * - Insertion delay of hclk at TT (ps)
     - 136.7
     - 136.2
     - -0.5
   * - Insertion delay of hclk at FF (ps)
     - 107.1
     - 107.1
     - 0.0
   * - Clock skew (ps)
     - 79.3
     - 85.5
     - +6.2
   * - Port skew (ps)
     - 38.8
     - 34.1
     - -4.7
   * - Clock slew (ps)
     - 39.0
     - 39.9
     - +0.9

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
     - 22,952 (66.1%)
     - +1,416 (share -6.3 points)
   * - LVT cells
     - 8,211 (27.6%)
     - 11,776 (33.9%)
     - +3,565 (share +6.3 points)
   * - SLVT cells
     - 0 (0.0%)
     - 0 (0.0%)
     - 0
   * - Logic cells
     - 29,747
     - 34,728
     - +4,981 (+16.7%)
   * - Hold buffers
     - 1,556 (5.2%)
     - 2,021 (5.8%)
     - +465 (share +0.6 points)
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
     - 29,718 (69.5%)
     - +919 (share -2.4 points)
   * - LVT cells
     - 11,221 (28.0%)
     - 6,283 (14.7%)
     - -4,938 (share -13.3 points)
   * - SLVT cells
     - 0 (0.0%)
     - 6,739 (15.8%)
     - +6,739 (share +15.8 points)
   * - Logic cells
     - 40,020
     - 42,740
     - +2,720 (+6.8%)
   * - Hold buffers
     - 5,308 (13.3%)
     - 6,156 (14.4%)
     - +848 (share +1.1 points)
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
     - 22,167
     - +818 (+3.8%)
   * - Placed cells
     - 29,747
     - 34,728
     - +4,981 (+16.7%)
   * - Standard cell area (µm²)
     - 4,315.1
     - 4,794.6
     - +479.5 (+11.1%)
   * - Utilisation (%)
     - 47.8
     - 49.2
     - +1.4
   * - Wire length (µm)
     - 335,946
     - 354,108
     - +18,162 (+5.4%)
   * - Vias
     - 345,372
     - 373,411
     - +28,039 (+8.1%)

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
     - 42,740
     - +2,720 (+6.8%)
   * - Standard cell area (µm²)
     - 5,839.7
     - 5,977.2
     - +137.5 (+2.4%)
   * - Utilisation (%)
     - 75.3
     - 75.4
     - +0.1
   * - Wire length (µm)
     - 605,077
     - 591,050
     - -14,027 (-2.3%)
   * - Vias
     - 385,251
     - 390,494
     - +5,243 (+1.4%)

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
     - 65.37
     - +6.13 (+10.3%)
   * - Internal power (mW)
     - 29.25
     - 32.50
     - +3.25 (+11.1%)
   * - Switching power (mW)
     - 4.94
     - 5.67
     - +0.73 (+14.8%)
   * - Clock power (mW)
     - 1.99
     - 2.49
     - +0.50 (+25.2%)
   * - Macro power (mW)
     - 49.21
     - 53.57
     - +4.36 (+8.9%)
   * - Leakage power (µW)
     - 1,043.1
     - 1,047.9
     - +4.8 (+0.46%)
   * - IR drop (mV)
     - 1.57
     - 1.59
     - +0.02
   * - IR drop, share of the supply (%)
     - 0.22
     - 0.23
     - +0.01

.. list-table:: Power of ``ongole_cle``
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - A0
     - 1.2 GHz grade
     - Change
   * - Total power (mW)
     - 486.96
     - 536.98
     - +50.02 (+10.3%)
   * - Internal power (mW)
     - 7.69
     - 8.31
     - +0.62 (+8.1%)
   * - Switching power (mW)
     - 5.35
     - 5.58
     - +0.23 (+4.3%)
   * - Clock power (mW)
     - 3.56
     - 3.59
     - +0.03 (+0.84%)
   * - Macro power (mW)
     - 473.90
     - 522.99
     - +49.09 (+10.4%)
   * - Leakage power (µW)
     - 21.2
     - 98.6
     - +77.4 (+365.2%)
   * - IR drop (mV)
     - 8.13
     - 8.97
     - +0.84
   * - IR drop, share of the supply (%)
     - 1.16
     - 1.28
     - +0.12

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
