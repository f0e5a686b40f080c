.. Written by make grade-note from grade/g1200_note.py. Do not edit it by hand, edit the
   script or its inputs and run make grade-note again. Inputs (SHA-256, first 12 digits):

   89e22e27e0b9  build/signoff-runs/cle_slice.13/report.json
   928ffb2cc5ee  build/flow/cle_slice/results/asap7/cle_slice/base/6_final.v
   0e8caf9b5c56  build/signoff-runs/cle_slice_1200.7/report.json
   d46d925d8608  build/flow/cle_slice/results/asap7/cle_slice/g1200e/6_final.v
   eee02d72ca83  build/signoff-runs/ongole_cle.10/report.json
   f8d8c43d153d  build/flow/ongole_cle/results/asap7/ongole_cle/base/6_final.v
   0c5abcf6b9ee  build/signoff-runs/ongole_cle_1200.6/report.json
   83f43912f109  build/flow/ongole_cle/results/asap7/ongole_cle/g1200/6_final.v

.. g1200-note runs begins

.. list-table:: Sign-off runs
   :header-rows: 1

   * - Level
     - Build
     - Run
     - Verdict
   * - ``cle_slice``
     - A0
     - cle_slice.13
     - PASS
   * - ``cle_slice``
     - 1.2 GHz grade
     - cle_slice_1200.7
     - PASS
   * - ``ongole_cle``
     - A0
     - ongole_cle.10
     - PASS
   * - ``ongole_cle``
     - 1.2 GHz grade
     - ongole_cle_1200.6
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
     - +9.0
     - +10.8
     - +1.8
   * - Setup slack, func mode at TT (ps)
     - +143.9
     - +113.2
     - -30.7
   * - Setup slack, func mode at FF (ps)
     - +207.9
     - +167.3
     - -40.6
   * - Setup slack, worst of every mode and corner (ps)
     - +9.0
     - +10.8
     - +1.8
   * - Hold slack, func mode at SS (ps)
     - +34.1
     - +26.7
     - -7.4
   * - Hold slack, func mode at TT (ps)
     - +21.3
     - +13.4
     - -7.9
   * - Hold slack, func mode at FF (ps)
     - +10.3
     - +0.2
     - -10.1
   * - Hold slack, worst of every mode and corner (ps)
     - +10.3
     - +0.2
     - -10.1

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
     - 845.1
     - 829.0
     - -16.1
   * - Insertion delay of clk at TT (ps)
     - 609.2
     - 596.6
     - -12.6
   * - Insertion delay of clk at FF (ps)
     - 472.2
     - 462.2
     - -10.0
   * - Insertion delay of hclk at SS (ps)
     - 184.1
     - 182.4
     - -1.7
   * - Insertion delay of hclk at TT (ps)
     - 134.3
     - 133.1
     - -1.2
   * - Insertion delay of hclk at FF (ps)
     - 105.3
     - 104.4
     - -0.9
   * - Clock skew (ps)
     - 79.1
     - 87.4
     - +8.3
   * - Port skew (ps)
     - 43.4
     - 34.1
     - -9.3
   * - Clock slew (ps)
     - 38.2
     - 39.4
     - +1.2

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
     - 28,119 (67.7%)
     - 29,074 (65.7%)
     - +955 (share -2.0 points)
   * - LVT cells
     - 13,428 (32.3%)
     - 4,544 (10.3%)
     - -8,884 (share -22.0 points)
   * - SLVT cells
     - 0 (0.0%)
     - 10,616 (24.0%)
     - +10,616 (share +24.0 points)
   * - Logic cells
     - 41,547
     - 44,234
     - +2,687 (+6.5%)
   * - Hold buffers
     - 5,361 (12.9%)
     - 4,792 (10.8%)
     - -569 (share -2.1 points)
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
     - 22,484
     - 22,631
     - +147 (+0.65%)
   * - Placed cells
     - 41,547
     - 44,234
     - +2,687 (+6.5%)
   * - Standard cell area (µm²)
     - 6,004.0
     - 6,339.5
     - +335.5 (+5.6%)
   * - Utilisation (%)
     - 75.4
     - 75.5
     - +0.1
   * - Wire length (µm)
     - 660,438
     - 661,492
     - +1,054 (+0.16%)
   * - Vias
     - 425,111
     - 436,004
     - +10,893 (+2.6%)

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
     - 59.12
     - 65.44
     - +6.32 (+10.7%)
   * - Internal power (mW)
     - 29.20
     - 32.52
     - +3.32 (+11.4%)
   * - Switching power (mW)
     - 4.87
     - 5.71
     - +0.84 (+17.2%)
   * - Clock power (mW)
     - 1.99
     - 2.49
     - +0.50 (+25.2%)
   * - Macro power (mW)
     - 49.20
     - 53.57
     - +4.37 (+8.9%)
   * - Leakage power (µW)
     - 1,043.2
     - 1,047.9
     - +4.7 (+0.45%)
   * - IR drop (mV)
     - 1.56
     - 1.59
     - +0.03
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
     - 486.41
     - 539.07
     - +52.66 (+10.8%)
   * - Internal power (mW)
     - 7.55
     - 8.94
     - +1.39 (+18.4%)
   * - Switching power (mW)
     - 5.88
     - 6.42
     - +0.54 (+9.2%)
   * - Clock power (mW)
     - 3.09
     - 3.62
     - +0.53 (+17.2%)
   * - Macro power (mW)
     - 472.96
     - 523.52
     - +50.56 (+10.7%)
   * - Leakage power (µW)
     - 24.5
     - 176.8
     - +152.3 (+620.5%)
   * - IR drop (mV)
     - 8.12
     - 8.98
     - +0.86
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
