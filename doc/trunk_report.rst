Core clock trunk report
=======================

Written by scripts/trunk_report.py (make trunk-report) from the sign-off parasitics
of the routed top and partition. Regenerate it rather than edit it.

::

   Core clock insertion from clk_core and link insertion from each link pin, in ps,
   midway between early and late arrival of each sink's active edge. Inside counts a
   port group's sinks in its partition, and top_mean is the mean of the top's return registers,
   which the row marked ret gives alone. The context store's clock pin is the group ctx.

   func SS
     gate     instance                 pin    late_ps early_ps   mid_ps
     desc     u_gate_desc.u_cell       CLK      418.6    367.1    392.9
     desc     u_gate_desc.u_cell       GCLK     444.3    389.5    416.9
     log      u_gate_log.u_cell        CLK      384.5    337.7    361.1
     log      u_gate_log.u_cell        GCLK     407.0    357.3    382.1
     port0    u_gate_port0.u_cell      CLK      365.5    321.4    343.5
     port0    u_gate_port0.u_cell      GCLK     385.4    338.8    362.1
     port1    u_gate_port1.u_cell      CLK      365.4    321.3    343.4
     port1    u_gate_port1.u_cell      GCLK     385.3    338.7    362.0
     port2    u_gate_port2.u_cell      CLK      413.8    363.7    388.7
     port2    u_gate_port2.u_cell      GCLK     438.9    385.6    412.2
     port3    u_gate_port3.u_cell      CLK      418.3    366.9    392.6
     port3    u_gate_port3.u_cell      GCLK     443.9    389.3    416.6
     port4    u_gate_port4.u_cell      CLK      384.4    337.6    361.0
     port4    u_gate_port4.u_cell      GCLK     406.7    357.1    381.9
     port5    u_gate_port5.u_cell      CLK      389.7    342.5    366.1
     port5    u_gate_port5.u_cell      GCLK     412.8    362.7    387.7
     port6    u_gate_port6.u_cell      CLK      363.2    319.6    341.4
     port6    u_gate_port6.u_cell      GCLK     383.3    337.2    360.3
     port7    u_gate_port7.u_cell      CLK      364.3    320.5    342.4
     port7    u_gate_port7.u_cell      GCLK     384.7    338.3    361.5
     gate input spread 51.5 ps (budget 20), output spread 56.7 ps (limit 30)
     group       sinks   min_ps  mean_ps   max_ps  skew_ps inside  in_mean top_mean  limits
     ungated      5372    526.3    588.7    734.0    207.7                           over 600
     desc            8    710.5    724.6    759.6     49.1                           over 600
     log             1    651.5    651.5    651.5      0.0                           over 600
     port0        4765    605.1    636.8    650.9     45.9   4506    638.5    607.8  over 600
     port0 ret     259    605.1    607.8    610.6      5.5                           over 600
     port1        4765    613.6    638.0    651.8     38.2   4506    639.3    615.4  over 600
     port1 ret     259    613.6    615.4    619.9      6.3                           over 600
     port2        4765    658.8    688.6    702.6     43.8   4506    690.1    661.9  over 600
     port2 ret     259    658.8    661.9    668.3      9.4                           over 600
     port3        4765    657.5    669.9    682.6     25.2   4506    670.2    664.6  over 600
     port3 ret     259    662.3    664.6    667.5      5.2                           over 600
     port4        4765    621.8    634.3    647.0     25.2   4506    634.5    631.6  over 600
     port4 ret     259    628.2    631.6    635.3      7.1                           over 600
     port5        4765    634.5    663.9    678.0     43.4   4506    665.5    637.1  over 600
     port5 ret     259    634.5    637.1    640.3      5.7                           over 600
     port6        4765    610.9    636.3    650.0     39.2   4506    637.6    613.7  over 600
     port6 ret     259    610.9    613.7    616.9      6.0                           over 600
     port7        4765    600.1    636.3    650.6     50.6   4506    638.2    603.7  over 600
     port7 ret     259    600.1    603.7    606.9      6.8                           over 600
     ctx             1    735.4    735.4    735.4      0.0                           over 600
     core        43502    526.3    642.9    759.6    233.3                           over 600, skew over 100
     link     copy        sinks   min_ps  mean_ps   max_ps  skew_ps  limits
     link0    u_port0       763    154.6    160.8    183.2     28.6  within 350, skew within 80
     link1    u_port1       763    154.6    160.8    183.2     28.6  within 350, skew within 80
     link2    u_port2       763    154.6    160.8    183.2     28.6  within 350, skew within 80
     link3    u_port3       763    154.6    160.8    183.2     28.6  within 350, skew within 80
     link4    u_port4       763    154.6    160.8    183.2     28.6  within 350, skew within 80
     link5    u_port5       763    154.6    160.8    183.2     28.6  within 350, skew within 80
     link6    u_port6       763    154.6    160.8    183.2     28.6  within 350, skew within 80
     link7    u_port7       763    154.6    160.8    183.2     28.6  within 350, skew within 80

   func TT
     gate     instance                 pin    late_ps early_ps   mid_ps
     desc     u_gate_desc.u_cell       CLK      353.9    310.8    332.3
     desc     u_gate_desc.u_cell       GCLK     372.3    327.0    349.6
     log      u_gate_log.u_cell        CLK      320.3    281.8    301.1
     log      u_gate_log.u_cell        GCLK     336.3    295.8    316.1
     port0    u_gate_port0.u_cell      CLK      303.8    267.8    285.8
     port0    u_gate_port0.u_cell      GCLK     318.0    280.2    299.1
     port1    u_gate_port1.u_cell      CLK      303.7    267.7    285.7
     port1    u_gate_port1.u_cell      GCLK     317.9    280.2    299.0
     port2    u_gate_port2.u_cell      CLK      349.0    307.3    328.1
     port2    u_gate_port2.u_cell      GCLK     367.0    323.0    345.0
     port3    u_gate_port3.u_cell      CLK      353.6    310.6    332.1
     port3    u_gate_port3.u_cell      GCLK     371.9    326.7    349.3
     port4    u_gate_port4.u_cell      CLK      320.2    281.8    301.0
     port4    u_gate_port4.u_cell      GCLK     336.1    295.7    315.9
     port5    u_gate_port5.u_cell      CLK      325.4    286.6    306.0
     port5    u_gate_port5.u_cell      GCLK     341.9    301.1    321.5
     port6    u_gate_port6.u_cell      CLK      301.4    265.7    283.6
     port6    u_gate_port6.u_cell      GCLK     315.7    278.3    297.0
     port7    u_gate_port7.u_cell      CLK      302.4    266.6    284.5
     port7    u_gate_port7.u_cell      GCLK     316.9    279.3    298.1
     gate input spread 48.8 ps (budget 20), output spread 52.6 ps (limit 30)
     group       sinks   min_ps  mean_ps   max_ps  skew_ps inside  in_mean top_mean  limits
     ungated      5372    388.0    438.8    563.5    175.5                           within 600
     desc            8    579.7    593.6    628.3     48.5                           over 600
     log             1    519.9    519.9    519.9      0.0                           within 600
     port0        4765    478.3    502.1    514.2     35.9   4506    503.3    480.9  within 600
     port0 ret     259    478.3    480.9    483.4      5.1                           within 600
     port1        4765    484.7    502.9    514.7     30.0   4506    503.9    486.6  within 600
     port1 ret     259    484.7    486.6    490.6      5.8                           within 600
     port2        4765    526.8    549.1    561.1     34.2   4506    550.2    529.7  within 600
     port2 ret     259    526.8    529.7    535.3      8.5                           within 600
     port3        4765    526.4    536.4    547.5     21.0   4506    536.6    532.8  within 600
     port3 ret     259    530.3    532.8    535.1      4.7                           within 600
     port4        4765    492.3    502.4    513.3     21.0   4506    502.5    500.7  within 600
     port4 ret     259    497.8    500.7    503.4      5.6                           within 600
     port5        4765    503.9    525.5    537.5     33.6   4506    526.6    506.2  within 600
     port5 ret     259    503.9    506.2    508.9      5.0                           within 600
     port6        4765    482.4    500.9    512.7     30.3   4506    501.8    484.9  within 600
     port6 ret     259    482.4    484.9    487.7      5.3                           within 600
     port7        4765    474.2    501.2    513.4     39.2   4506    502.5    477.3  within 600
     port7 ret     259    474.2    477.3    480.2      6.0                           within 600
     ctx             1    564.8    564.8    564.8      0.0                           within 600
     core        43502    388.0    505.7    628.3    240.3                           over 600, skew over 100
     link     copy        sinks   min_ps  mean_ps   max_ps  skew_ps  limits
     link0    u_port0       763    114.8    119.9    139.7     24.9  within 350, skew within 80
     link1    u_port1       763    114.8    119.9    139.7     24.9  within 350, skew within 80
     link2    u_port2       763    114.8    119.9    139.7     24.9  within 350, skew within 80
     link3    u_port3       763    114.8    119.9    139.7     24.9  within 350, skew within 80
     link4    u_port4       763    114.8    119.9    139.7     24.9  within 350, skew within 80
     link5    u_port5       763    114.8    119.9    139.7     24.9  within 350, skew within 80
     link6    u_port6       763    114.8    119.9    139.7     24.9  within 350, skew within 80
     link7    u_port7       763    114.8    119.9    139.7     24.9  within 350, skew within 80

   func FF
     gate     instance                 pin    late_ps early_ps   mid_ps
     desc     u_gate_desc.u_cell       CLK      317.7    279.3    298.5
     desc     u_gate_desc.u_cell       GCLK     331.7    291.7    311.7
     log      u_gate_log.u_cell        CLK      284.3    250.5    267.4
     log      u_gate_log.u_cell        GCLK     296.5    261.1    278.8
     port0    u_gate_port0.u_cell      CLK      268.8    237.5    253.2
     port0    u_gate_port0.u_cell      GCLK     279.7    247.0    263.3
     port1    u_gate_port1.u_cell      CLK      268.7    237.4    253.1
     port1    u_gate_port1.u_cell      GCLK     279.6    246.9    263.2
     port2    u_gate_port2.u_cell      CLK      312.7    275.6    294.2
     port2    u_gate_port2.u_cell      GCLK     326.4    287.6    307.0
     port3    u_gate_port3.u_cell      CLK      317.4    279.1    298.3
     port3    u_gate_port3.u_cell      GCLK     331.4    291.4    311.4
     port4    u_gate_port4.u_cell      CLK      284.2    250.4    267.3
     port4    u_gate_port4.u_cell      GCLK     296.3    261.0    278.7
     port5    u_gate_port5.u_cell      CLK      289.2    255.1    272.2
     port5    u_gate_port5.u_cell      GCLK     301.8    266.2    284.0
     port6    u_gate_port6.u_cell      CLK      266.3    235.3    250.8
     port6    u_gate_port6.u_cell      GCLK     277.2    244.8    261.0
     port7    u_gate_port7.u_cell      CLK      267.4    236.1    251.7
     port7    u_gate_port7.u_cell      GCLK     278.4    245.8    262.1
     gate input spread 47.8 ps (budget 20), output spread 50.7 ps (limit 30)
     group       sinks   min_ps  mean_ps   max_ps  skew_ps inside  in_mean top_mean  limits
     ungated      5372    308.1    352.6    465.0    156.9                           within 600
     desc            8    506.5    519.8    554.0     47.5                           within 600
     log             1    444.8    444.8    444.8      0.0                           within 600
     port0        4765    404.9    425.1    435.8     30.9   4506    426.1    407.5  within 600
     port0 ret     259    404.9    407.5    409.9      5.0                           within 600
     port1        4765    409.9    425.7    436.2     26.3   4506    426.5    412.1  within 600
     port1 ret     259    409.9    412.1    415.8      5.9                           within 600
     port2        4765    450.7    469.7    480.3     29.6   4506    470.6    453.6  within 600
     port2 ret     259    450.7    453.6    458.8      8.0                           within 600
     port3        4765    452.0    460.7    470.6     18.6   4506    460.9    457.0  within 600
     port3 ret     259    454.4    457.0    459.2      4.8                           within 600
     port4        4765    418.7    427.5    437.3     18.6   4506    427.6    425.4  within 600
     port4 ret     259    422.7    425.4    427.6      4.8                           within 600
     port5        4765    428.6    446.6    457.2     28.7   4506    447.5    430.8  within 600
     port5 ret     259    428.6    430.8    433.3      4.8                           within 600
     port6        4765    408.0    423.5    434.0     26.0   4506    424.3    410.5  within 600
     port6 ret     259    408.0    410.5    412.9      5.0                           within 600
     port7        4765    401.5    423.9    434.8     33.2   4506    425.1    404.4  within 600
     port7 ret     259    401.5    404.4    407.1      5.6                           within 600
     ctx             1    466.3    466.3    466.3      0.0                           within 600
     core        43502    308.1    427.3    554.0    245.8                           within 600, skew over 100
     link     copy        sinks   min_ps  mean_ps   max_ps  skew_ps  limits
     link0    u_port0       763     92.0     96.6    114.5     22.5  within 350, skew within 80
     link1    u_port1       763     92.0     96.6    114.5     22.5  within 350, skew within 80
     link2    u_port2       763     92.0     96.6    114.5     22.5  within 350, skew within 80
     link3    u_port3       763     92.0     96.6    114.5     22.5  within 350, skew within 80
     link4    u_port4       763     92.0     96.6    114.5     22.5  within 350, skew within 80
     link5    u_port5       763     92.0     96.6    114.5     22.5  within 350, skew within 80
     link6    u_port6       763     92.0     96.6    114.5     22.5  within 350, skew within 80
     link7    u_port7       763     92.0     96.6    114.5     22.5  within 350, skew within 80

   shift SS
     gate     instance                 pin    late_ps early_ps   mid_ps
     desc     u_gate_desc.u_cell       CLK      418.6    367.1    392.9
     desc     u_gate_desc.u_cell       GCLK     444.3    389.5    416.9
     log      u_gate_log.u_cell        CLK      384.5    337.7    361.1
     log      u_gate_log.u_cell        GCLK     407.0    357.3    382.1
     port0    u_gate_port0.u_cell      CLK      365.5    321.4    343.5
     port0    u_gate_port0.u_cell      GCLK     385.4    338.8    362.1
     port1    u_gate_port1.u_cell      CLK      365.4    321.3    343.4
     port1    u_gate_port1.u_cell      GCLK     385.3    338.7    362.0
     port2    u_gate_port2.u_cell      CLK      413.8    363.7    388.7
     port2    u_gate_port2.u_cell      GCLK     438.9    385.6    412.2
     port3    u_gate_port3.u_cell      CLK      418.3    366.9    392.6
     port3    u_gate_port3.u_cell      GCLK     443.9    389.3    416.6
     port4    u_gate_port4.u_cell      CLK      384.4    337.6    361.0
     port4    u_gate_port4.u_cell      GCLK     406.7    357.1    381.9
     port5    u_gate_port5.u_cell      CLK      389.7    342.5    366.1
     port5    u_gate_port5.u_cell      GCLK     412.8    362.7    387.7
     port6    u_gate_port6.u_cell      CLK      363.2    319.6    341.4
     port6    u_gate_port6.u_cell      GCLK     383.3    337.2    360.3
     port7    u_gate_port7.u_cell      CLK      364.3    320.5    342.4
     port7    u_gate_port7.u_cell      GCLK     384.7    338.3    361.5
     gate input spread 51.5 ps (budget 20), output spread 56.7 ps (limit 30)
     group       sinks   min_ps  mean_ps   max_ps  skew_ps inside  in_mean top_mean  limits
     ungated      5372    526.3    588.7    734.0    207.7                           over 600
     desc            8    710.5    724.6    759.6     49.1                           over 600
     log             1    651.5    651.5    651.5      0.0                           over 600
     port0        4765    605.1    636.8    650.9     45.9   4506    638.5    607.8  over 600
     port0 ret     259    605.1    607.8    610.6      5.5                           over 600
     port1        4765    613.6    638.0    651.8     38.2   4506    639.3    615.4  over 600
     port1 ret     259    613.6    615.4    619.9      6.3                           over 600
     port2        4765    658.8    688.6    702.6     43.8   4506    690.1    661.9  over 600
     port2 ret     259    658.8    661.9    668.3      9.4                           over 600
     port3        4765    657.5    669.9    682.6     25.2   4506    670.2    664.6  over 600
     port3 ret     259    662.3    664.6    667.5      5.2                           over 600
     port4        4765    621.8    634.3    647.0     25.2   4506    634.5    631.6  over 600
     port4 ret     259    628.2    631.6    635.3      7.1                           over 600
     port5        4765    634.5    663.9    678.0     43.4   4506    665.5    637.1  over 600
     port5 ret     259    634.5    637.1    640.3      5.7                           over 600
     port6        4765    610.9    636.3    650.0     39.2   4506    637.6    613.7  over 600
     port6 ret     259    610.9    613.7    616.9      6.0                           over 600
     port7        4765    600.1    636.3    650.6     50.6   4506    638.2    603.7  over 600
     port7 ret     259    600.1    603.7    606.9      6.8                           over 600
     ctx             1    735.4    735.4    735.4      0.0                           over 600
     core        43502    526.3    642.9    759.6    233.3                           over 600, skew over 100
     link     copy        sinks   min_ps  mean_ps   max_ps  skew_ps  limits
     link0    u_port0       763    154.6    160.8    183.2     28.6  within 350, skew within 80
     link1    u_port1       763    154.6    160.8    183.2     28.6  within 350, skew within 80
     link2    u_port2       763    154.6    160.8    183.2     28.6  within 350, skew within 80
     link3    u_port3       763    154.6    160.8    183.2     28.6  within 350, skew within 80
     link4    u_port4       763    154.6    160.8    183.2     28.6  within 350, skew within 80
     link5    u_port5       763    154.6    160.8    183.2     28.6  within 350, skew within 80
     link6    u_port6       763    154.6    160.8    183.2     28.6  within 350, skew within 80
     link7    u_port7       763    154.6    160.8    183.2     28.6  within 350, skew within 80

   shift TT
     gate     instance                 pin    late_ps early_ps   mid_ps
     desc     u_gate_desc.u_cell       CLK      353.9    310.8    332.3
     desc     u_gate_desc.u_cell       GCLK     372.3    327.0    349.6
     log      u_gate_log.u_cell        CLK      320.3    281.8    301.1
     log      u_gate_log.u_cell        GCLK     336.3    295.8    316.1
     port0    u_gate_port0.u_cell      CLK      303.8    267.8    285.8
     port0    u_gate_port0.u_cell      GCLK     318.0    280.2    299.1
     port1    u_gate_port1.u_cell      CLK      303.7    267.7    285.7
     port1    u_gate_port1.u_cell      GCLK     317.9    280.2    299.0
     port2    u_gate_port2.u_cell      CLK      349.0    307.3    328.1
     port2    u_gate_port2.u_cell      GCLK     367.0    323.0    345.0
     port3    u_gate_port3.u_cell      CLK      353.6    310.6    332.1
     port3    u_gate_port3.u_cell      GCLK     371.9    326.7    349.3
     port4    u_gate_port4.u_cell      CLK      320.2    281.8    301.0
     port4    u_gate_port4.u_cell      GCLK     336.1    295.7    315.9
     port5    u_gate_port5.u_cell      CLK      325.4    286.6    306.0
     port5    u_gate_port5.u_cell      GCLK     341.9    301.1    321.5
     port6    u_gate_port6.u_cell      CLK      301.4    265.7    283.6
     port6    u_gate_port6.u_cell      GCLK     315.7    278.3    297.0
     port7    u_gate_port7.u_cell      CLK      302.4    266.6    284.5
     port7    u_gate_port7.u_cell      GCLK     316.9    279.3    298.1
     gate input spread 48.8 ps (budget 20), output spread 52.6 ps (limit 30)
     group       sinks   min_ps  mean_ps   max_ps  skew_ps inside  in_mean top_mean  limits
     ungated      5372    388.0    438.8    563.5    175.5                           within 600
     desc            8    579.7    593.6    628.3     48.5                           over 600
     log             1    519.9    519.9    519.9      0.0                           within 600
     port0        4765    478.3    502.1    514.2     35.9   4506    503.3    480.9  within 600
     port0 ret     259    478.3    480.9    483.4      5.1                           within 600
     port1        4765    484.7    502.9    514.7     30.0   4506    503.9    486.6  within 600
     port1 ret     259    484.7    486.6    490.6      5.8                           within 600
     port2        4765    526.8    549.1    561.1     34.2   4506    550.2    529.7  within 600
     port2 ret     259    526.8    529.7    535.3      8.5                           within 600
     port3        4765    526.4    536.4    547.5     21.0   4506    536.6    532.8  within 600
     port3 ret     259    530.3    532.8    535.1      4.7                           within 600
     port4        4765    492.3    502.4    513.3     21.0   4506    502.5    500.7  within 600
     port4 ret     259    497.8    500.7    503.4      5.6                           within 600
     port5        4765    503.9    525.5    537.5     33.6   4506    526.6    506.2  within 600
     port5 ret     259    503.9    506.2    508.9      5.0                           within 600
     port6        4765    482.4    500.9    512.7     30.3   4506    501.8    484.9  within 600
     port6 ret     259    482.4    484.9    487.7      5.3                           within 600
     port7        4765    474.2    501.2    513.4     39.2   4506    502.5    477.3  within 600
     port7 ret     259    474.2    477.3    480.2      6.0                           within 600
     ctx             1    564.8    564.8    564.8      0.0                           within 600
     core        43502    388.0    505.7    628.3    240.3                           over 600, skew over 100
     link     copy        sinks   min_ps  mean_ps   max_ps  skew_ps  limits
     link0    u_port0       763    114.8    119.9    139.7     24.9  within 350, skew within 80
     link1    u_port1       763    114.8    119.9    139.7     24.9  within 350, skew within 80
     link2    u_port2       763    114.8    119.9    139.7     24.9  within 350, skew within 80
     link3    u_port3       763    114.8    119.9    139.7     24.9  within 350, skew within 80
     link4    u_port4       763    114.8    119.9    139.7     24.9  within 350, skew within 80
     link5    u_port5       763    114.8    119.9    139.7     24.9  within 350, skew within 80
     link6    u_port6       763    114.8    119.9    139.7     24.9  within 350, skew within 80
     link7    u_port7       763    114.8    119.9    139.7     24.9  within 350, skew within 80

   shift FF
     gate     instance                 pin    late_ps early_ps   mid_ps
     desc     u_gate_desc.u_cell       CLK      317.7    279.3    298.5
     desc     u_gate_desc.u_cell       GCLK     331.7    291.7    311.7
     log      u_gate_log.u_cell        CLK      284.3    250.5    267.4
     log      u_gate_log.u_cell        GCLK     296.5    261.1    278.8
     port0    u_gate_port0.u_cell      CLK      268.8    237.5    253.2
     port0    u_gate_port0.u_cell      GCLK     279.7    247.0    263.3
     port1    u_gate_port1.u_cell      CLK      268.7    237.4    253.1
     port1    u_gate_port1.u_cell      GCLK     279.6    246.9    263.2
     port2    u_gate_port2.u_cell      CLK      312.7    275.6    294.2
     port2    u_gate_port2.u_cell      GCLK     326.4    287.6    307.0
     port3    u_gate_port3.u_cell      CLK      317.4    279.1    298.3
     port3    u_gate_port3.u_cell      GCLK     331.4    291.4    311.4
     port4    u_gate_port4.u_cell      CLK      284.2    250.4    267.3
     port4    u_gate_port4.u_cell      GCLK     296.3    261.0    278.7
     port5    u_gate_port5.u_cell      CLK      289.2    255.1    272.2
     port5    u_gate_port5.u_cell      GCLK     301.8    266.2    284.0
     port6    u_gate_port6.u_cell      CLK      266.3    235.3    250.8
     port6    u_gate_port6.u_cell      GCLK     277.2    244.8    261.0
     port7    u_gate_port7.u_cell      CLK      267.4    236.1    251.7
     port7    u_gate_port7.u_cell      GCLK     278.4    245.8    262.1
     gate input spread 47.8 ps (budget 20), output spread 50.7 ps (limit 30)
     group       sinks   min_ps  mean_ps   max_ps  skew_ps inside  in_mean top_mean  limits
     ungated      5372    308.1    352.6    465.0    156.9                           within 600
     desc            8    506.5    519.8    554.0     47.5                           within 600
     log             1    444.8    444.8    444.8      0.0                           within 600
     port0        4765    404.9    425.1    435.8     30.9   4506    426.1    407.5  within 600
     port0 ret     259    404.9    407.5    409.9      5.0                           within 600
     port1        4765    409.9    425.7    436.2     26.3   4506    426.5    412.1  within 600
     port1 ret     259    409.9    412.1    415.8      5.9                           within 600
     port2        4765    450.7    469.7    480.3     29.6   4506    470.6    453.6  within 600
     port2 ret     259    450.7    453.6    458.8      8.0                           within 600
     port3        4765    452.0    460.7    470.6     18.6   4506    460.9    457.0  within 600
     port3 ret     259    454.4    457.0    459.2      4.8                           within 600
     port4        4765    418.7    427.5    437.3     18.6   4506    427.6    425.4  within 600
     port4 ret     259    422.7    425.4    427.6      4.8                           within 600
     port5        4765    428.6    446.6    457.2     28.7   4506    447.5    430.8  within 600
     port5 ret     259    428.6    430.8    433.3      4.8                           within 600
     port6        4765    408.0    423.5    434.0     26.0   4506    424.3    410.5  within 600
     port6 ret     259    408.0    410.5    412.9      5.0                           within 600
     port7        4765    401.5    423.9    434.8     33.2   4506    425.1    404.4  within 600
     port7 ret     259    401.5    404.4    407.1      5.6                           within 600
     ctx             1    466.3    466.3    466.3      0.0                           within 600
     core        43502    308.1    427.3    554.0    245.8                           within 600, skew over 100
     link     copy        sinks   min_ps  mean_ps   max_ps  skew_ps  limits
     link0    u_port0       763     92.0     96.6    114.5     22.5  within 350, skew within 80
     link1    u_port1       763     92.0     96.6    114.5     22.5  within 350, skew within 80
     link2    u_port2       763     92.0     96.6    114.5     22.5  within 350, skew within 80
     link3    u_port3       763     92.0     96.6    114.5     22.5  within 350, skew within 80
     link4    u_port4       763     92.0     96.6    114.5     22.5  within 350, skew within 80
     link5    u_port5       763     92.0     96.6    114.5     22.5  within 350, skew within 80
     link6    u_port6       763     92.0     96.6    114.5     22.5  within 350, skew within 80
     link7    u_port7       763     92.0     96.6    114.5     22.5  within 350, skew within 80

   limit missed, func SS: gate output spread 56.7 ps over 30
   limit missed, func SS: core insertion 759.6 ps over 600
   limit missed, func SS: core skew 233.3 ps over 100
   limit missed, func TT: gate output spread 52.6 ps over 30
   limit missed, func TT: core insertion 628.3 ps over 600
   limit missed, func TT: core skew 240.3 ps over 100
   limit missed, func FF: gate output spread 50.7 ps over 30
   limit missed, func FF: core skew 245.8 ps over 100
   limit missed, shift SS: gate output spread 56.7 ps over 30
   limit missed, shift SS: core insertion 759.6 ps over 600
   limit missed, shift SS: core skew 233.3 ps over 100
   limit missed, shift TT: gate output spread 52.6 ps over 30
   limit missed, shift TT: core insertion 628.3 ps over 600
   limit missed, shift TT: core skew 240.3 ps over 100
   limit missed, shift FF: gate output spread 50.7 ps over 30
   limit missed, shift FF: core skew 245.8 ps over 100
   budget exceeded, func SS: gate input spread 51.5 ps over the 20 ps budget
   budget exceeded, func TT: gate input spread 48.8 ps over the 20 ps budget
   budget exceeded, func FF: gate input spread 47.8 ps over the 20 ps budget
   budget exceeded, shift SS: gate input spread 51.5 ps over the 20 ps budget
   budget exceeded, shift TT: gate input spread 48.8 ps over the 20 ps budget
   budget exceeded, shift FF: gate input spread 47.8 ps over the 20 ps budget
