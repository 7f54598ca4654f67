.. Written by scripts/power_breakdown.py from the runs of make power-breakdown-2.0 at commit d8df801. Do not edit.

Power breakdown of release 2.0
==============================

Release 2.0's routed layouts, the 1.25 GHz grade's tile and the derivative ``tseq_top_q256``, at TT. The sign-off's power check ran alone on each level at full load (``test=workload``), idle (``+test=idle``) and two-tile (``+test=twotile``), each into its own folder, with zero-delay activity from the derivative's bench; its figures by kind and its per-instance tables are read here. The own power check (``scripts/power_ratio.py``) ran the same three runs on the final netlists with the layouts' parasitics and kept its per-instance tables.

Units are the first level of the RTL hierarchy. Registers and clock gates keep their names; the other cells are traced through the routed nets (``scripts/power_units.py``): a cell on a clock net goes to the unit of the registers that it clocks, any other to the unit of the registers whose data it reaches, and cells that reach several units or none are listed apart.

Sign-off figures by kind
------------------------

.. list-table::
   :header-rows: 1

   * - Level and run (mW)
     - Total
     - Internal
     - Switching
     - Leakage
     - Clock network
     - Sequential
     - Combinational
     - Macros
   * - tile, full load
     - 7.971
     - 4.185
     - 3.756
     - 0.030
     - 0.944
     - 2.398
     - 4.629
     - 0.000
   * - tile, idle
     - 0.390
     - 0.299
     - 0.056
     - 0.035
     - 0.001
     - 0.068
     - 0.320
     - 0.000
   * - tile, two-tile
     - 7.871
     - 4.142
     - 3.699
     - 0.030
     - 0.943
     - 2.389
     - 4.539
     - 0.000
   * - top, full load
     - 28.163
     - 13.973
     - 8.201
     - 0.289
     - 1.804
     - 3.367
     - 10.207
     - 12.784
   * - top, idle
     - 19.686
     - 10.134
     - 3.559
     - 0.293
     - 1.126
     - 1.430
     - 4.447
     - 12.683
   * - top, two-tile
     - 19.934
     - 10.678
     - 3.263
     - 0.293
     - 1.419
     - 2.343
     - 3.384
     - 12.789
   * - tile in the grade's bench, full load
     - 7.971
     - 4.185
     - 3.756
     - 0.030
     - 0.944
     - 2.398
     - 4.629
     - 0.000

The top's total counts each tile at its own run's full-load figure and each bank at the specification's figure; its clock, sequential and combinational figures are its own cells'.

The tile's released figure, 7.97 mW, is its own sign-off's, in the grade's bench; in the derivative's bench, which release 2.1's tile runs in, it draws 7.97 mW.

The tile by unit, sign-off
--------------------------

Full load split by kind, and each run's total, in mW.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Clock gates
     - Clock buffers
     - Logic
     - Full load
     - Idle
     - Two-tile
   * - u_tile_compose
     - 0.801
     - 0.003
     - 0.190
     - 1.512
     - 2.506
     - 0.007
     - 2.469
   * - u_transition_table
     - 0.860
     - 0.002
     - 0.198
     - 1.022
     - 2.081
     - 0.010
     - 2.035
   * - u_pattern_match
     - 0.078
     - 0.002
     - 0.025
     - 1.034
     - 1.139
     - 0.003
     - 1.139
   * - u_sample_input
     - 0.604
     - 0.002
     - 0.119
     - 0.301
     - 1.026
     - 0.356
     - 1.026
   * - u_code_table
     - 0.054
     - 0.002
     - 0.016
     - 0.653
     - 0.724
     - 0.008
     - 0.708
   * - u_tile_config
     - 0.002
     - 0.038
     - 0.203
     - 0.007
     - 0.250
     - 0.003
     - 0.250
   * - clock tree, shared
     - 0.000
     - 0.000
     - 0.144
     - 0.000
     - 0.144
     - 0.000
     - 0.144
   * - ports
     - 0.000
     - 0.000
     - 0.000
     - 0.095
     - 0.095
     - 0.002
     - 0.094
   * - logic, shared
     - 0.000
     - 0.000
     - 0.000
     - 0.006
     - 0.006
     - 0.000
     - 0.006
   * - all
     - 2.398
     - 0.049
     - 0.895
     - 4.629
     - 7.971
     - 0.390
     - 7.871

The top's own cells by unit, sign-off
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Clock gates
     - Clock buffers
     - Logic
     - Full load
     - Idle
     - Two-tile
   * - tile inputs
     - 0.000
     - 0.000
     - 0.000
     - 3.954
     - 3.954
     - 3.950
     - 0.868
   * - u_compose_2_0
     - 0.279
     - 0.000
     - 0.098
     - 0.781
     - 1.158
     - 0.003
     - 0.905
   * - u_compose_3
     - 0.306
     - 0.000
     - 0.103
     - 0.715
     - 1.124
     - 0.003
     - 0.902
   * - u_compose_1_2
     - 0.257
     - 0.000
     - 0.087
     - 0.775
     - 1.119
     - 0.003
     - 0.003
   * - u_compose_1_1
     - 0.255
     - 0.000
     - 0.086
     - 0.765
     - 1.106
     - 0.005
     - 0.005
   * - u_compose_2_1
     - 0.277
     - 0.000
     - 0.087
     - 0.738
     - 1.103
     - 0.003
     - 0.003
   * - u_compose_1_0
     - 0.257
     - 0.000
     - 0.063
     - 0.752
     - 1.073
     - 0.003
     - 1.079
   * - u_compose_1_3
     - 0.253
     - 0.000
     - 0.083
     - 0.716
     - 1.052
     - 0.002
     - 0.002
   * - u_record
     - 0.726
     - 0.000
     - 0.135
     - 0.134
     - 0.995
     - 0.828
     - 1.006
   * - unnamed registers
     - 0.379
     - 0.000
     - 0.117
     - 0.278
     - 0.773
     - 0.766
     - 0.552
   * - clock tree, shared
     - 0.000
     - 0.000
     - 0.747
     - 0.000
     - 0.747
     - 0.747
     - 0.747
   * - logic, shared
     - 0.000
     - 0.000
     - 0.000
     - 0.332
     - 0.332
     - 0.194
     - 0.287
   * - u_resolve
     - 0.068
     - 0.000
     - 0.006
     - 0.096
     - 0.169
     - 0.058
     - 0.172
   * - u_regs
     - 0.141
     - 0.000
     - 0.000
     - 0.011
     - 0.151
     - 0.141
     - 0.152
   * - banks
     - 0.000
     - 0.000
     - 0.037
     - 0.079
     - 0.116
     - 0.037
     - 0.120
   * - u_timestamp
     - 0.081
     - 0.000
     - 0.000
     - 0.003
     - 0.084
     - 0.084
     - 0.084
   * - u_ahb
     - 0.043
     - 0.000
     - 0.022
     - 0.002
     - 0.067
     - 0.067
     - 0.067
   * - ports
     - 0.000
     - 0.000
     - 0.000
     - 0.063
     - 0.063
     - 0.001
     - 0.044
   * - u_mbist
     - 0.036
     - 0.002
     - 0.008
     - 0.014
     - 0.060
     - 0.047
     - 0.061
   * - u_tile_gate_3
     - 0.000
     - 0.006
     - 0.008
     - 0.000
     - 0.014
     - 0.008
     - 0.008
   * - u_tile_gate_1
     - 0.000
     - 0.006
     - 0.008
     - 0.000
     - 0.014
     - 0.008
     - 0.014
   * - u_tile_gate_7
     - 0.000
     - 0.006
     - 0.006
     - 0.000
     - 0.012
     - 0.007
     - 0.007
   * - u_tile_gate_5
     - 0.000
     - 0.006
     - 0.006
     - 0.000
     - 0.012
     - 0.007
     - 0.007
   * - u_tile_gate_6
     - 0.000
     - 0.006
     - 0.004
     - 0.000
     - 0.011
     - 0.005
     - 0.005
   * - u_tile_gate_2
     - 0.000
     - 0.006
     - 0.004
     - 0.000
     - 0.010
     - 0.005
     - 0.005
   * - u_tile_gate_0
     - 0.000
     - 0.006
     - 0.004
     - 0.000
     - 0.010
     - 0.005
     - 0.010
   * - u_tile_gate_4
     - 0.000
     - 0.006
     - 0.004
     - 0.000
     - 0.010
     - 0.005
     - 0.005
   * - u_compose_gate_1_0
     - 0.000
     - 0.008
     - 0.000
     - 0.000
     - 0.008
     - 0.001
     - 0.008
   * - u_record_ram
     - 0.006
     - 0.000
     - 0.000
     - 0.000
     - 0.006
     - 0.002
     - 0.006
   * - u_compose_gate_1_1
     - 0.000
     - 0.004
     - 0.000
     - 0.000
     - 0.004
     - 0.001
     - 0.001
   * - u_compose_gate_2_0
     - 0.000
     - 0.004
     - 0.000
     - 0.000
     - 0.004
     - 0.001
     - 0.004
   * - u_compose_gate_2_1
     - 0.000
     - 0.004
     - 0.000
     - 0.000
     - 0.004
     - 0.000
     - 0.000
   * - u_compose_gate_1_3
     - 0.000
     - 0.004
     - 0.000
     - 0.000
     - 0.004
     - 0.001
     - 0.001
   * - u_compose_gate_1_2
     - 0.000
     - 0.004
     - 0.000
     - 0.000
     - 0.004
     - 0.000
     - 0.000
   * - u_compose_gate_3
     - 0.000
     - 0.004
     - 0.000
     - 0.000
     - 0.004
     - 0.000
     - 0.004
   * - u_core_reset_sync
     - 0.003
     - 0.000
     - 0.000
     - 0.000
     - 0.003
     - 0.003
     - 0.003
   * - all
     - 3.367
     - 0.079
     - 1.725
     - 10.207
     - 15.378
     - 7.003
     - 7.145

.. list-table::
   :header-rows: 1

   * - Run
     - Top's own cells
     - Eight tiles
     - Two banks
     - Total (mW)
   * - full load
     - 15.378
     - 0.000
     - 12.784
     - 28.163
   * - idle
     - 7.003
     - 0.000
     - 12.683
     - 19.686
   * - two-tile
     - 7.145
     - 0.000
     - 12.789
     - 19.934

The same units in the own power check
--------------------------------------

Tile copy 0 (``u_tile_0``) of the top's runs:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Clock gates
     - Clock buffers
     - Logic
     - Full load
     - Idle
     - Two-tile
   * - u_tile_compose
     - 0.801
     - 0.004
     - 0.196
     - 1.540
     - 2.541
     - 0.006
     - 2.502
   * - u_transition_table
     - 0.873
     - 0.002
     - 0.203
     - 1.040
     - 2.118
     - 0.009
     - 2.071
   * - u_pattern_match
     - 0.080
     - 0.002
     - 0.026
     - 1.049
     - 1.156
     - 0.003
     - 1.156
   * - u_sample_input
     - 0.616
     - 0.003
     - 0.122
     - 0.305
     - 1.046
     - 0.359
     - 1.045
   * - u_code_table
     - 0.054
     - 0.002
     - 0.016
     - 0.668
     - 0.741
     - 0.007
     - 0.723
   * - u_tile_config
     - 0.002
     - 0.042
     - 0.205
     - 0.007
     - 0.257
     - 0.003
     - 0.257
   * - clock tree, shared
     - 0.000
     - 0.000
     - 0.146
     - 0.000
     - 0.146
     - 0.000
     - 0.146
   * - ports
     - 0.000
     - 0.000
     - 0.000
     - 0.110
     - 0.110
     - 0.002
     - 0.110
   * - logic, shared
     - 0.000
     - 0.000
     - 0.000
     - 0.006
     - 0.006
     - 0.000
     - 0.006
   * - all
     - 2.427
     - 0.054
     - 0.915
     - 4.724
     - 8.119
     - 0.390
     - 8.016

The top's own cells:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Clock gates
     - Clock buffers
     - Logic
     - Full load
     - Idle
     - Two-tile
   * - tile inputs
     - 0.000
     - 0.000
     - 0.000
     - 4.065
     - 4.065
     - 4.062
     - 0.889
   * - u_compose_2_0
     - 0.285
     - 0.000
     - 0.102
     - 0.811
     - 1.197
     - 0.003
     - 0.931
   * - u_compose_3
     - 0.311
     - 0.000
     - 0.108
     - 0.736
     - 1.156
     - 0.003
     - 0.923
   * - u_compose_1_2
     - 0.263
     - 0.000
     - 0.090
     - 0.801
     - 1.154
     - 0.002
     - 0.002
   * - u_compose_2_1
     - 0.283
     - 0.000
     - 0.092
     - 0.765
     - 1.139
     - 0.002
     - 0.003
   * - u_compose_1_1
     - 0.260
     - 0.000
     - 0.090
     - 0.786
     - 1.135
     - 0.004
     - 0.005
   * - u_compose_1_0
     - 0.262
     - 0.000
     - 0.066
     - 0.777
     - 1.105
     - 0.002
     - 1.111
   * - u_compose_1_3
     - 0.258
     - 0.000
     - 0.087
     - 0.733
     - 1.077
     - 0.002
     - 0.002
   * - u_record
     - 0.739
     - 0.000
     - 0.141
     - 0.142
     - 1.022
     - 0.730
     - 1.029
   * - unnamed registers
     - 0.387
     - 0.000
     - 0.121
     - 0.288
     - 0.795
     - 0.786
     - 0.567
   * - clock tree, shared
     - 0.000
     - 0.000
     - 0.759
     - 0.000
     - 0.759
     - 0.759
     - 0.759
   * - logic, shared
     - 0.000
     - 0.000
     - 0.000
     - 0.341
     - 0.341
     - 0.200
     - 0.294
   * - u_resolve
     - 0.068
     - 0.000
     - 0.006
     - 0.098
     - 0.172
     - 0.057
     - 0.175
   * - u_regs
     - 0.143
     - 0.000
     - 0.000
     - 0.011
     - 0.154
     - 0.144
     - 0.155
   * - banks
     - 0.000
     - 0.000
     - 0.037
     - 0.080
     - 0.117
     - 0.038
     - 0.122
   * - u_timestamp
     - 0.082
     - 0.000
     - 0.000
     - 0.003
     - 0.086
     - 0.086
     - 0.086
   * - u_ahb
     - 0.044
     - 0.000
     - 0.022
     - 0.002
     - 0.068
     - 0.068
     - 0.068
   * - ports
     - 0.000
     - 0.000
     - 0.000
     - 0.065
     - 0.065
     - 0.001
     - 0.045
   * - u_mbist
     - 0.037
     - 0.002
     - 0.009
     - 0.013
     - 0.061
     - 0.048
     - 0.062
   * - u_tile_gate_3
     - 0.000
     - 0.006
     - 0.008
     - 0.000
     - 0.014
     - 0.008
     - 0.008
   * - u_tile_gate_1
     - 0.000
     - 0.006
     - 0.008
     - 0.000
     - 0.014
     - 0.008
     - 0.014
   * - u_tile_gate_7
     - 0.000
     - 0.006
     - 0.006
     - 0.000
     - 0.013
     - 0.007
     - 0.007
   * - u_tile_gate_5
     - 0.000
     - 0.006
     - 0.006
     - 0.000
     - 0.012
     - 0.007
     - 0.007
   * - u_tile_gate_6
     - 0.000
     - 0.006
     - 0.004
     - 0.000
     - 0.011
     - 0.005
     - 0.005
   * - u_tile_gate_2
     - 0.000
     - 0.006
     - 0.004
     - 0.000
     - 0.011
     - 0.005
     - 0.005
   * - u_tile_gate_4
     - 0.000
     - 0.006
     - 0.005
     - 0.000
     - 0.011
     - 0.005
     - 0.005
   * - u_tile_gate_0
     - 0.000
     - 0.006
     - 0.004
     - 0.000
     - 0.011
     - 0.005
     - 0.011
   * - u_compose_gate_1_0
     - 0.000
     - 0.008
     - 0.000
     - 0.000
     - 0.008
     - 0.000
     - 0.008
   * - u_record_ram
     - 0.006
     - 0.000
     - 0.000
     - 0.000
     - 0.006
     - 0.002
     - 0.006
   * - u_compose_gate_1_1
     - 0.000
     - 0.004
     - 0.000
     - 0.000
     - 0.004
     - 0.000
     - 0.000
   * - u_compose_gate_2_1
     - 0.000
     - 0.004
     - 0.000
     - 0.000
     - 0.004
     - 0.000
     - 0.000
   * - u_compose_gate_1_2
     - 0.000
     - 0.004
     - 0.000
     - 0.000
     - 0.004
     - 0.000
     - 0.000
   * - u_compose_gate_2_0
     - 0.000
     - 0.004
     - 0.000
     - 0.000
     - 0.004
     - 0.000
     - 0.004
   * - u_compose_gate_1_3
     - 0.000
     - 0.004
     - 0.000
     - 0.000
     - 0.004
     - 0.000
     - 0.000
   * - u_compose_gate_3
     - 0.000
     - 0.004
     - 0.000
     - 0.000
     - 0.004
     - 0.000
     - 0.004
   * - u_core_reset_sync
     - 0.003
     - 0.000
     - 0.000
     - 0.000
     - 0.003
     - 0.003
     - 0.003
   * - all
     - 3.431
     - 0.081
     - 1.775
     - 10.517
     - 15.804
     - 7.056
     - 7.316

The gap between the methods in the top's own cells
---------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Clock gates
     - Clock buffers
     - Logic
     - Sign-off
     - Own check
     - Gap (mW)
   * - tile inputs
     - +0.000
     - +0.000
     - +0.000
     - +0.112
     - 3.954
     - 4.065
     - +0.112
   * - u_compose_2_0
     - +0.005
     - +0.000
     - +0.004
     - +0.030
     - 1.158
     - 1.197
     - +0.040
   * - u_compose_2_1
     - +0.006
     - +0.000
     - +0.004
     - +0.027
     - 1.103
     - 1.139
     - +0.036
   * - u_compose_1_2
     - +0.005
     - +0.000
     - +0.004
     - +0.026
     - 1.119
     - 1.154
     - +0.035
   * - u_compose_1_0
     - +0.005
     - +0.000
     - +0.003
     - +0.024
     - 1.073
     - 1.105
     - +0.032
   * - u_compose_3
     - +0.006
     - +0.000
     - +0.005
     - +0.021
     - 1.124
     - 1.156
     - +0.031
   * - u_compose_1_1
     - +0.005
     - +0.000
     - +0.004
     - +0.020
     - 1.106
     - 1.135
     - +0.029
   * - u_record
     - +0.013
     - +0.000
     - +0.006
     - +0.008
     - 0.995
     - 1.022
     - +0.027
   * - u_compose_1_3
     - +0.005
     - +0.000
     - +0.003
     - +0.017
     - 1.052
     - 1.077
     - +0.025
   * - unnamed registers
     - +0.008
     - +0.000
     - +0.004
     - +0.010
     - 0.773
     - 0.795
     - +0.022
   * - clock tree, shared
     - +0.000
     - +0.000
     - +0.012
     - +0.000
     - 0.747
     - 0.759
     - +0.012
   * - logic, shared
     - +0.000
     - +0.000
     - +0.000
     - +0.009
     - 0.332
     - 0.341
     - +0.009
   * - u_resolve
     - +0.001
     - +0.000
     - +0.000
     - +0.002
     - 0.169
     - 0.172
     - +0.003
   * - u_regs
     - +0.002
     - +0.000
     - +0.000
     - +0.001
     - 0.151
     - 0.154
     - +0.003
   * - ports
     - +0.000
     - +0.000
     - +0.000
     - +0.003
     - 0.063
     - 0.065
     - +0.003
   * - u_timestamp
     - +0.002
     - +0.000
     - +0.000
     - +0.000
     - 0.084
     - 0.086
     - +0.002
   * - banks
     - +0.000
     - +0.000
     - +0.000
     - +0.001
     - 0.116
     - 0.117
     - +0.002
   * - u_ahb
     - +0.001
     - +0.000
     - +0.001
     - -0.000
     - 0.067
     - 0.068
     - +0.001
   * - u_mbist
     - +0.001
     - +0.000
     - +0.000
     - -0.000
     - 0.060
     - 0.061
     - +0.000
   * - u_tile_gate_6
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - 0.011
     - 0.011
     - +0.000
   * - u_tile_gate_3
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - 0.014
     - 0.014
     - +0.000
   * - u_tile_gate_4
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - 0.010
     - 0.011
     - +0.000
   * - u_tile_gate_1
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - 0.014
     - 0.014
     - +0.000
   * - u_tile_gate_7
     - +0.000
     - +0.000
     - -0.000
     - +0.000
     - 0.012
     - 0.013
     - +0.000
   * - u_tile_gate_2
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - 0.010
     - 0.011
     - +0.000
   * - u_compose_gate_1_0
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - 0.008
     - 0.008
     - +0.000
   * - u_tile_gate_5
     - +0.000
     - +0.000
     - +0.000
     - -0.000
     - 0.012
     - 0.012
     - +0.000
   * - u_tile_gate_0
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - 0.010
     - 0.011
     - +0.000
   * - u_compose_gate_1_2
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - 0.004
     - 0.004
     - +0.000
   * - u_compose_gate_2_1
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - 0.004
     - 0.004
     - +0.000
   * - u_compose_gate_3
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - 0.004
     - 0.004
     - +0.000
   * - u_core_reset_sync
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - 0.003
     - 0.003
     - +0.000
   * - u_record_ram
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - 0.006
     - 0.006
     - +0.000
   * - u_compose_gate_1_3
     - +0.000
     - +0.000
     - +0.000
     - +0.000
     - 0.004
     - 0.004
     - +0.000
   * - u_compose_gate_2_0
     - +0.000
     - -0.000
     - +0.000
     - +0.000
     - 0.004
     - 0.004
     - -0.000
   * - u_compose_gate_1_1
     - +0.000
     - -0.000
     - +0.000
     - +0.000
     - 0.004
     - 0.004
     - +0.000

Run alone, the sign-off's power check gives the top's own cells 15.38 mW at full load and the own check 15.80 mW, +0.43 mW apart, with the largest differences in the units above.
In the whole sign-off (release 2.0's, runs/excerpts/tseq_top_q256_signoff_2.0.txt) the top counts 86.67 mW; less eight tiles at 7.97 mW and the banks at 12.78 mW, that leaves 10.12 mW for the top's own cells, 5.26 mW below the same check run alone on the same layout. The gap between the methods is therefore not in the top's own cells as either method measures them: it lies in how the whole sign-off counts the top's cells beside its tiles, which the runs above do not show, since run alone the check counts the tiles at zero (their Liberty states no power). The whole sign-off's own per-instance table of the top would show it; release 2.0's was not kept, and release 2.1's whole run is to be read for it.

Both read the same routed top; the own check's windows are full load 1618.4 to 4020 ns, idle 1600.8 to 3697.6 ns, two-tile 2058.4 to 4060 ns.

Levers
------

Each estimate is worked out from the tables above: a tile's gain counts eight times in the top's total, which counts each tile at its own run's figure. The kit's typical Liberty gives the regular-threshold scan flop about 12% less internal energy at its clock pin and 16% less at its data pin than the low-threshold one, and logic cells about 4% less input capacitance. The area change is of the tile's placed cells (3,005 um2 in release 2.0, at 61.5% of the core, in a band of 60% to 64%).

.. list-table::
   :header-rows: 1

   * - Lever
     - Full load, tile (top) mW
     - Idle, tile mW
     - Two-tile, tile mW
     - Placed area
     - Risk
   * - One clock gate, opened by the write's valid, above the 89 word gates of the tile's configuration (RTL)
     - 0.24 (1.93)
     - 0.00
     - 0.24
     - +0.3 um2 (one gate)
     - timing: the tree must not balance the table registers one gate deeper, or it delays every other branch; scan: the gate takes scan_en as its test enable; function: none, every word gate's enable holds the valid
   * - Setup slack beyond the repair given to smaller and regular-threshold cells after the clock tree and global route repairs (sizing)
     - 0.38 (3.04)
     - 0.01
     - 0.38
     - 0 (same footprints)
     - timing: slack moves towards the repair's target; hold repaired again behind it; scan and function: none
   * - Synthesis weighing power by the activity of the tile's ports in the full-load run (a tenth of the logic's switching, by the synthesis estimate of a quarter less switching in logic)
     - 0.38 (3.01)
     - 0.01
     - 0.37
     - +2% to +3% by the synthesis estimate
     - timing: synthesis slack 42 ps falls to about 29 ps; area towards the band's ceiling; scan and function: none, the netlist is proved equal to the RTL
   * - Hold margin of the tile's repairs from 10 to 5 ps (about a third of the sample inputs' hold cells)
     - 0.10 (0.80)
     - 0.00
     - 0.10
     - about -1 um2
     - timing: flat timing's hold inside the tile, +9.9 ps in release 2.0, would keep about 5 ps less; scan and function: none
   * - Smaller cells in the tile's clock tree (a tenth of its buffers' power)
     - 0.09 (0.72)
     - 0.00
     - 0.09
     - about -5 um2
     - timing: the tile's insertion delay moves, and with it the top's mean arrival (row 40)
   * - The bench's full-load test priced in placement and repairs (no estimate from the tables; the tool prices glitches, which the sign-off leaves out)
     - 0.00 (0.00)
     - 0.00
     - 0.00
     - unknown
     - timing: placement changes
   * - The top: regular-threshold twins of its cells where the routed top's slack allows (registers as above)
     - 0.40 (top's cells)
     - 0.17
     - 0.28
     - 0 (same footprints)
     - timing: the top's setup is +7.9 ps at sign-off; routes stay
   * - The top: samples into the tiles held still while no group is valid (RTL)
     - 0.00 (top's cells)
     - 3.95
     - 0.00
     - +1% of the top's cells or more (hold registers or gates on 1,024 sample bits)
     - timing: the samples' path across the spine to the north row has the least room; function: the tiles load samples only for a valid group, so nothing reads the held ones

The last two rows are the top's own cells. A tenth of the tile's full load is 0.80 mW; the levers above add up to about that only if each reaches its estimate in the layout.
