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
     desc     u_gate_desc.u_cell       CLK      277.8    240.5    259.2
     desc     u_gate_desc.u_cell       GCLK     302.8    262.4    282.6
     log      u_gate_log.u_cell        CLK      260.7    225.4    243.0
     log      u_gate_log.u_cell        GCLK     282.9    244.7    263.8
     port0    u_gate_port0.u_cell      CLK      255.1    221.5    238.3
     port0    u_gate_port0.u_cell      GCLK     277.1    240.7    258.9
     port1    u_gate_port1.u_cell      CLK      254.9    221.4    238.1
     port1    u_gate_port1.u_cell      GCLK     276.8    240.5    258.7
     port2    u_gate_port2.u_cell      CLK      280.3    243.6    262.0
     port2    u_gate_port2.u_cell      GCLK     305.6    265.8    285.7
     port3    u_gate_port3.u_cell      CLK      277.7    240.5    259.1
     port3    u_gate_port3.u_cell      GCLK     302.7    262.3    282.5
     port4    u_gate_port4.u_cell      CLK      260.6    225.3    243.0
     port4    u_gate_port4.u_cell      GCLK     282.6    244.4    263.5
     port5    u_gate_port5.u_cell      CLK      255.0    220.9    238.0
     port5    u_gate_port5.u_cell      GCLK     276.1    239.2    257.6
     port6    u_gate_port6.u_cell      CLK      256.6    222.4    239.5
     port6    u_gate_port6.u_cell      GCLK     279.2    242.1    260.7
     port7    u_gate_port7.u_cell      CLK      253.5    219.9    236.7
     port7    u_gate_port7.u_cell      GCLK     275.7    239.2    257.5
     gate input spread 25.2 ps (budget 20), output spread 28.2 ps (limit 30)
     group       sinks   min_ps  mean_ps   max_ps  skew_ps inside  in_mean top_mean  limits
     ungated      5518    546.4    580.3    598.4     52.0                           within 600
     desc            8    581.0    588.1    600.5     19.5                           over 600
     log             1    588.1    588.1    588.1      0.0                           within 600
     port0        4258    565.2    578.1    597.2     32.0   3998    578.1    577.1  within 600
     port0 ret     260    574.5    577.1    579.8      5.3                           within 600
     port1        4258    565.6    578.9    597.6     32.0   3998    578.5    584.8  within 600
     port1 ret     260    582.8    584.8    586.9      4.1                           within 600
     port2        4258    569.1    582.2    601.1     32.0   3998    582.0    585.9  over 600
     port2 ret     260    582.8    585.9    589.4      6.7                           within 600
     port3        4258    565.9    579.3    597.9     32.0   3998    578.8    586.5  within 600
     port3 ret     260    580.7    586.5    591.4     10.6                           within 600
     port4        4258    546.3    561.1    593.5     47.2   3998    559.2    590.7  within 600
     port4 ret     260    586.6    590.7    593.5      6.9                           within 600
     port5        4258    565.0    578.1    597.0     32.0   3998    577.9    581.4  within 600
     port5 ret     260    577.6    581.4    583.7      6.1                           within 600
     port6        4258    568.5    581.9    600.5     32.0   3998    581.4    589.8  over 600
     port6 ret     260    586.8    589.8    592.4      5.5                           within 600
     port7        4258    563.5    576.3    595.5     32.0   3998    576.4    574.4  within 600
     port7 ret     260    570.6    574.4    578.3      7.7                           within 600
     ctx             1    582.1    582.1    582.1      0.0                           within 600
     core        39592    546.3    577.4    601.1     54.8                           over 600, skew within 100
     link     copy        sinks   min_ps  mean_ps   max_ps  skew_ps  limits
     link0    u_port0       763    119.9    123.6    135.8     15.9  within 350, skew within 80
     link1    u_port1       763    119.9    123.6    135.9     15.9  within 350, skew within 80
     link2    u_port2       763    119.9    123.6    135.8     15.9  within 350, skew within 80
     link3    u_port3       763    119.9    123.6    135.9     15.9  within 350, skew within 80
     link4    u_port4       763    119.9    123.6    135.8     15.9  within 350, skew within 80
     link5    u_port5       763    119.9    123.6    135.8     15.9  within 350, skew within 80
     link6    u_port6       763    119.9    123.6    135.8     15.9  within 350, skew within 80
     link7    u_port7       763    119.9    123.6    135.8     15.9  within 350, skew within 80

   func TT
     gate     instance                 pin    late_ps early_ps   mid_ps
     desc     u_gate_desc.u_cell       CLK      222.1    192.7    207.4
     desc     u_gate_desc.u_cell       GCLK     239.8    208.2    224.0
     log      u_gate_log.u_cell        CLK      207.7    180.1    193.9
     log      u_gate_log.u_cell        GCLK     223.7    194.0    208.8
     port0    u_gate_port0.u_cell      CLK      202.0    175.9    188.9
     port0    u_gate_port0.u_cell      GCLK     217.9    189.7    203.8
     port1    u_gate_port1.u_cell      CLK      201.7    175.7    188.7
     port1    u_gate_port1.u_cell      GCLK     217.5    189.6    203.6
     port2    u_gate_port2.u_cell      CLK      224.4    195.5    210.0
     port2    u_gate_port2.u_cell      GCLK     242.5    211.4    226.9
     port3    u_gate_port3.u_cell      CLK      222.0    192.7    207.3
     port3    u_gate_port3.u_cell      GCLK     239.8    208.1    224.0
     port4    u_gate_port4.u_cell      CLK      207.6    180.0    193.8
     port4    u_gate_port4.u_cell      GCLK     223.5    193.8    208.6
     port5    u_gate_port5.u_cell      CLK      202.1    175.7    188.9
     port5    u_gate_port5.u_cell      GCLK     216.9    188.5    202.7
     port6    u_gate_port6.u_cell      CLK      204.1    177.3    190.7
     port6    u_gate_port6.u_cell      GCLK     220.3    191.6    206.0
     port7    u_gate_port7.u_cell      CLK      201.0    174.8    187.9
     port7    u_gate_port7.u_cell      GCLK     216.9    188.8    202.8
     gate input spread 22.1 ps (budget 20), output spread 24.2 ps (limit 30)
     group       sinks   min_ps  mean_ps   max_ps  skew_ps inside  in_mean top_mean  limits
     ungated      5518    418.1    443.1    459.5     41.4                           within 600
     desc            8    455.9    462.8    474.9     19.0                           within 600
     log             1    447.2    447.2    447.2      0.0                           within 600
     port0        4258    429.1    439.6    456.6     27.4   3998    439.6    439.2  within 600
     port0 ret     260    436.7    439.2    441.8      5.1                           within 600
     port1        4258    429.3    440.1    456.7     27.4   3998    439.8    445.0  within 600
     port1 ret     260    442.6    445.0    447.4      4.8                           within 600
     port2        4258    435.2    445.9    462.7     27.4   3998    445.7    449.0  within 600
     port2 ret     260    446.2    449.0    451.7      5.5                           within 600
     port3        4258    432.2    443.3    459.7     27.4   3998    442.7    451.5  within 600
     port3 ret     260    446.5    451.5    455.9      9.4                           within 600
     port4        4258    416.5    428.6    455.8     39.3   3998    427.0    453.4  within 600
     port4 ret     260    449.4    453.4    455.8      6.4                           within 600
     port5        4258    428.8    439.5    456.2     27.4   3998    439.3    442.2  within 600
     port5 ret     260    438.5    442.2    444.5      6.0                           within 600
     port6        4258    432.3    443.2    459.7     27.4   3998    442.8    449.4  within 600
     port6 ret     260    446.2    449.4    451.3      5.1                           within 600
     port7        4258    428.0    438.4    455.4     27.4   3998    438.5    437.2  within 600
     port7 ret     260    434.0    437.2    440.7      6.7                           within 600
     ctx             1    447.6    447.6    447.6      0.0                           within 600
     core        39592    416.5    440.3    474.9     58.5                           within 600, skew within 100
     link     copy        sinks   min_ps  mean_ps   max_ps  skew_ps  limits
     link0    u_port0       763     87.5     90.8    101.1     13.6  within 350, skew within 80
     link1    u_port1       763     87.5     90.8    101.1     13.6  within 350, skew within 80
     link2    u_port2       763     87.5     90.8    101.1     13.6  within 350, skew within 80
     link3    u_port3       763     87.5     90.8    101.1     13.6  within 350, skew within 80
     link4    u_port4       763     87.5     90.8    101.1     13.6  within 350, skew within 80
     link5    u_port5       763     87.5     90.8    101.1     13.6  within 350, skew within 80
     link6    u_port6       763     87.5     90.8    101.1     13.6  within 350, skew within 80
     link7    u_port7       763     87.5     90.8    101.1     13.6  within 350, skew within 80

   func FF
     gate     instance                 pin    late_ps early_ps   mid_ps
     desc     u_gate_desc.u_cell       CLK      190.9    165.8    178.4
     desc     u_gate_desc.u_cell       GCLK     204.4    177.6    191.0
     log      u_gate_log.u_cell        CLK      177.9    154.5    166.2
     log      u_gate_log.u_cell        GCLK     190.2    165.1    177.6
     port0    u_gate_port0.u_cell      CLK      172.1    150.1    161.1
     port0    u_gate_port0.u_cell      GCLK     184.2    160.7    172.5
     port1    u_gate_port1.u_cell      CLK      171.7    149.9    160.8
     port1    u_gate_port1.u_cell      GCLK     183.9    160.5    172.2
     port2    u_gate_port2.u_cell      CLK      192.9    168.4    180.6
     port2    u_gate_port2.u_cell      GCLK     206.6    180.4    193.5
     port3    u_gate_port3.u_cell      CLK      190.8    165.8    178.3
     port3    u_gate_port3.u_cell      GCLK     204.3    177.6    190.9
     port4    u_gate_port4.u_cell      CLK      177.8    154.4    166.1
     port4    u_gate_port4.u_cell      GCLK     189.9    164.9    177.4
     port5    u_gate_port5.u_cell      CLK      172.1    149.9    161.0
     port5    u_gate_port5.u_cell      GCLK     183.3    159.7    171.5
     port6    u_gate_port6.u_cell      CLK      174.5    151.8    163.2
     port6    u_gate_port6.u_cell      GCLK     187.0    162.8    174.9
     port7    u_gate_port7.u_cell      CLK      171.4    149.3    160.3
     port7    u_gate_port7.u_cell      GCLK     183.6    160.0    171.8
     gate input spread 20.3 ps (budget 20), output spread 22.0 ps (limit 30)
     group       sinks   min_ps  mean_ps   max_ps  skew_ps inside  in_mean top_mean  limits
     ungated      5518    344.3    364.0    379.8     35.6                           within 600
     desc            8    385.1    391.8    403.5     18.4                           within 600
     log             1    364.9    364.9    364.9      0.0                           within 600
     port0        4258    350.4    359.9    376.0     25.6   3998    360.0    359.0  within 600
     port0 ret     260    356.5    359.0    361.5      5.1                           within 600
     port1        4258    350.3    360.2    376.0     25.6   3998    360.0    363.6  within 600
     port1 ret     260    360.7    363.6    366.2      5.5                           within 600
     port2        4258    358.0    367.7    383.6     25.6   3998    367.6    369.5  within 600
     port2 ret     260    366.8    369.5    371.7      5.0                           within 600
     port3        4258    355.4    365.5    381.0     25.6   3998    365.0    373.7  within 600
     port3 ret     260    369.0    373.7    377.7      8.7                           within 600
     port4        4258    341.5    352.6    376.3     34.8   3998    351.2    373.9  within 600
     port4 ret     260    369.6    373.9    376.3      6.7                           within 600
     port5        4258    350.0    359.7    375.6     25.6   3998    359.6    361.1  within 600
     port5 ret     260    357.4    361.1    363.5      6.1                           within 600
     port6        4258    353.5    363.4    379.1     25.6   3998    363.1    367.6  within 600
     port6 ret     260    364.3    367.6    369.7      5.5                           within 600
     port7        4258    349.5    359.1    375.1     25.6   3998    359.2    357.5  within 600
     port7 ret     260    354.6    357.5    360.7      6.1                           within 600
     ctx             1    370.4    370.4    370.4      0.0                           within 600
     core        39592    341.5    361.4    403.5     62.0                           within 600, skew within 100
     link     copy        sinks   min_ps  mean_ps   max_ps  skew_ps  limits
     link0    u_port0       763     68.6     72.0     81.2     12.6  within 350, skew within 80
     link1    u_port1       763     68.6     72.0     81.3     12.6  within 350, skew within 80
     link2    u_port2       763     68.6     72.0     81.2     12.6  within 350, skew within 80
     link3    u_port3       763     68.6     72.0     81.3     12.6  within 350, skew within 80
     link4    u_port4       763     68.6     72.0     81.2     12.6  within 350, skew within 80
     link5    u_port5       763     68.6     72.0     81.2     12.6  within 350, skew within 80
     link6    u_port6       763     68.6     72.0     81.2     12.6  within 350, skew within 80
     link7    u_port7       763     68.6     72.0     81.2     12.6  within 350, skew within 80

   shift SS
     gate     instance                 pin    late_ps early_ps   mid_ps
     desc     u_gate_desc.u_cell       CLK      277.8    240.5    259.2
     desc     u_gate_desc.u_cell       GCLK     302.8    262.4    282.6
     log      u_gate_log.u_cell        CLK      260.7    225.4    243.0
     log      u_gate_log.u_cell        GCLK     282.9    244.7    263.8
     port0    u_gate_port0.u_cell      CLK      255.1    221.5    238.3
     port0    u_gate_port0.u_cell      GCLK     277.1    240.7    258.9
     port1    u_gate_port1.u_cell      CLK      254.9    221.4    238.1
     port1    u_gate_port1.u_cell      GCLK     276.8    240.5    258.7
     port2    u_gate_port2.u_cell      CLK      280.3    243.6    262.0
     port2    u_gate_port2.u_cell      GCLK     305.6    265.8    285.7
     port3    u_gate_port3.u_cell      CLK      277.7    240.5    259.1
     port3    u_gate_port3.u_cell      GCLK     302.7    262.3    282.5
     port4    u_gate_port4.u_cell      CLK      260.6    225.3    243.0
     port4    u_gate_port4.u_cell      GCLK     282.6    244.4    263.5
     port5    u_gate_port5.u_cell      CLK      255.0    220.9    238.0
     port5    u_gate_port5.u_cell      GCLK     276.1    239.2    257.6
     port6    u_gate_port6.u_cell      CLK      256.6    222.4    239.5
     port6    u_gate_port6.u_cell      GCLK     279.2    242.1    260.7
     port7    u_gate_port7.u_cell      CLK      253.5    219.9    236.7
     port7    u_gate_port7.u_cell      GCLK     275.7    239.2    257.5
     gate input spread 25.2 ps (budget 20), output spread 28.2 ps (limit 30)
     group       sinks   min_ps  mean_ps   max_ps  skew_ps inside  in_mean top_mean  limits
     ungated      5518    546.4    580.3    598.4     52.0                           within 600
     desc            8    581.0    588.1    600.5     19.5                           over 600
     log             1    588.1    588.1    588.1      0.0                           within 600
     port0        4258    565.2    578.1    597.2     32.0   3998    578.1    577.1  within 600
     port0 ret     260    574.5    577.1    579.8      5.3                           within 600
     port1        4258    565.6    578.9    597.6     32.0   3998    578.5    584.8  within 600
     port1 ret     260    582.8    584.8    586.9      4.1                           within 600
     port2        4258    569.1    582.2    601.1     32.0   3998    582.0    585.9  over 600
     port2 ret     260    582.8    585.9    589.4      6.7                           within 600
     port3        4258    565.9    579.3    597.9     32.0   3998    578.8    586.5  within 600
     port3 ret     260    580.7    586.5    591.4     10.6                           within 600
     port4        4258    546.3    561.1    593.5     47.2   3998    559.2    590.7  within 600
     port4 ret     260    586.6    590.7    593.5      6.9                           within 600
     port5        4258    565.0    578.1    597.0     32.0   3998    577.9    581.4  within 600
     port5 ret     260    577.6    581.4    583.7      6.1                           within 600
     port6        4258    568.5    581.9    600.5     32.0   3998    581.4    589.8  over 600
     port6 ret     260    586.8    589.8    592.4      5.5                           within 600
     port7        4258    563.5    576.3    595.5     32.0   3998    576.4    574.4  within 600
     port7 ret     260    570.6    574.4    578.3      7.7                           within 600
     ctx             1    582.1    582.1    582.1      0.0                           within 600
     core        39592    546.3    577.4    601.1     54.8                           over 600, skew within 100
     link     copy        sinks   min_ps  mean_ps   max_ps  skew_ps  limits
     link0    u_port0       763    119.9    123.6    135.8     15.9  within 350, skew within 80
     link1    u_port1       763    119.9    123.6    135.9     15.9  within 350, skew within 80
     link2    u_port2       763    119.9    123.6    135.8     15.9  within 350, skew within 80
     link3    u_port3       763    119.9    123.6    135.9     15.9  within 350, skew within 80
     link4    u_port4       763    119.9    123.6    135.8     15.9  within 350, skew within 80
     link5    u_port5       763    119.9    123.6    135.8     15.9  within 350, skew within 80
     link6    u_port6       763    119.9    123.6    135.8     15.9  within 350, skew within 80
     link7    u_port7       763    119.9    123.6    135.8     15.9  within 350, skew within 80

   shift TT
     gate     instance                 pin    late_ps early_ps   mid_ps
     desc     u_gate_desc.u_cell       CLK      222.1    192.7    207.4
     desc     u_gate_desc.u_cell       GCLK     239.8    208.2    224.0
     log      u_gate_log.u_cell        CLK      207.7    180.1    193.9
     log      u_gate_log.u_cell        GCLK     223.7    194.0    208.8
     port0    u_gate_port0.u_cell      CLK      202.0    175.9    188.9
     port0    u_gate_port0.u_cell      GCLK     217.9    189.7    203.8
     port1    u_gate_port1.u_cell      CLK      201.7    175.7    188.7
     port1    u_gate_port1.u_cell      GCLK     217.5    189.6    203.6
     port2    u_gate_port2.u_cell      CLK      224.4    195.5    210.0
     port2    u_gate_port2.u_cell      GCLK     242.5    211.4    226.9
     port3    u_gate_port3.u_cell      CLK      222.0    192.7    207.3
     port3    u_gate_port3.u_cell      GCLK     239.8    208.1    224.0
     port4    u_gate_port4.u_cell      CLK      207.6    180.0    193.8
     port4    u_gate_port4.u_cell      GCLK     223.5    193.8    208.6
     port5    u_gate_port5.u_cell      CLK      202.1    175.7    188.9
     port5    u_gate_port5.u_cell      GCLK     216.9    188.5    202.7
     port6    u_gate_port6.u_cell      CLK      204.1    177.3    190.7
     port6    u_gate_port6.u_cell      GCLK     220.3    191.6    206.0
     port7    u_gate_port7.u_cell      CLK      201.0    174.8    187.9
     port7    u_gate_port7.u_cell      GCLK     216.9    188.8    202.8
     gate input spread 22.1 ps (budget 20), output spread 24.2 ps (limit 30)
     group       sinks   min_ps  mean_ps   max_ps  skew_ps inside  in_mean top_mean  limits
     ungated      5518    418.1    443.1    459.5     41.4                           within 600
     desc            8    455.9    462.8    474.9     19.0                           within 600
     log             1    447.2    447.2    447.2      0.0                           within 600
     port0        4258    429.1    439.6    456.6     27.4   3998    439.6    439.2  within 600
     port0 ret     260    436.7    439.2    441.8      5.1                           within 600
     port1        4258    429.3    440.1    456.7     27.4   3998    439.8    445.0  within 600
     port1 ret     260    442.6    445.0    447.4      4.8                           within 600
     port2        4258    435.2    445.9    462.7     27.4   3998    445.7    449.0  within 600
     port2 ret     260    446.2    449.0    451.7      5.5                           within 600
     port3        4258    432.2    443.3    459.7     27.4   3998    442.7    451.5  within 600
     port3 ret     260    446.5    451.5    455.9      9.4                           within 600
     port4        4258    416.5    428.6    455.8     39.3   3998    427.0    453.4  within 600
     port4 ret     260    449.4    453.4    455.8      6.4                           within 600
     port5        4258    428.8    439.5    456.2     27.4   3998    439.3    442.2  within 600
     port5 ret     260    438.5    442.2    444.5      6.0                           within 600
     port6        4258    432.3    443.2    459.7     27.4   3998    442.8    449.4  within 600
     port6 ret     260    446.2    449.4    451.3      5.1                           within 600
     port7        4258    428.0    438.4    455.4     27.4   3998    438.5    437.2  within 600
     port7 ret     260    434.0    437.2    440.7      6.7                           within 600
     ctx             1    447.6    447.6    447.6      0.0                           within 600
     core        39592    416.5    440.3    474.9     58.5                           within 600, skew within 100
     link     copy        sinks   min_ps  mean_ps   max_ps  skew_ps  limits
     link0    u_port0       763     87.5     90.8    101.1     13.6  within 350, skew within 80
     link1    u_port1       763     87.5     90.8    101.1     13.6  within 350, skew within 80
     link2    u_port2       763     87.5     90.8    101.1     13.6  within 350, skew within 80
     link3    u_port3       763     87.5     90.8    101.1     13.6  within 350, skew within 80
     link4    u_port4       763     87.5     90.8    101.1     13.6  within 350, skew within 80
     link5    u_port5       763     87.5     90.8    101.1     13.6  within 350, skew within 80
     link6    u_port6       763     87.5     90.8    101.1     13.6  within 350, skew within 80
     link7    u_port7       763     87.5     90.8    101.1     13.6  within 350, skew within 80

   shift FF
     gate     instance                 pin    late_ps early_ps   mid_ps
     desc     u_gate_desc.u_cell       CLK      190.9    165.8    178.4
     desc     u_gate_desc.u_cell       GCLK     204.4    177.6    191.0
     log      u_gate_log.u_cell        CLK      177.9    154.5    166.2
     log      u_gate_log.u_cell        GCLK     190.2    165.1    177.6
     port0    u_gate_port0.u_cell      CLK      172.1    150.1    161.1
     port0    u_gate_port0.u_cell      GCLK     184.2    160.7    172.5
     port1    u_gate_port1.u_cell      CLK      171.7    149.9    160.8
     port1    u_gate_port1.u_cell      GCLK     183.9    160.5    172.2
     port2    u_gate_port2.u_cell      CLK      192.9    168.4    180.6
     port2    u_gate_port2.u_cell      GCLK     206.6    180.4    193.5
     port3    u_gate_port3.u_cell      CLK      190.8    165.8    178.3
     port3    u_gate_port3.u_cell      GCLK     204.3    177.6    190.9
     port4    u_gate_port4.u_cell      CLK      177.8    154.4    166.1
     port4    u_gate_port4.u_cell      GCLK     189.9    164.9    177.4
     port5    u_gate_port5.u_cell      CLK      172.1    149.9    161.0
     port5    u_gate_port5.u_cell      GCLK     183.3    159.7    171.5
     port6    u_gate_port6.u_cell      CLK      174.5    151.8    163.2
     port6    u_gate_port6.u_cell      GCLK     187.0    162.8    174.9
     port7    u_gate_port7.u_cell      CLK      171.4    149.3    160.3
     port7    u_gate_port7.u_cell      GCLK     183.6    160.0    171.8
     gate input spread 20.3 ps (budget 20), output spread 22.0 ps (limit 30)
     group       sinks   min_ps  mean_ps   max_ps  skew_ps inside  in_mean top_mean  limits
     ungated      5518    344.3    364.0    379.8     35.6                           within 600
     desc            8    385.1    391.8    403.5     18.4                           within 600
     log             1    364.9    364.9    364.9      0.0                           within 600
     port0        4258    350.4    359.9    376.0     25.6   3998    360.0    359.0  within 600
     port0 ret     260    356.5    359.0    361.5      5.1                           within 600
     port1        4258    350.3    360.2    376.0     25.6   3998    360.0    363.6  within 600
     port1 ret     260    360.7    363.6    366.2      5.5                           within 600
     port2        4258    358.0    367.7    383.6     25.6   3998    367.6    369.5  within 600
     port2 ret     260    366.8    369.5    371.7      5.0                           within 600
     port3        4258    355.4    365.5    381.0     25.6   3998    365.0    373.7  within 600
     port3 ret     260    369.0    373.7    377.7      8.7                           within 600
     port4        4258    341.5    352.6    376.3     34.8   3998    351.2    373.9  within 600
     port4 ret     260    369.6    373.9    376.3      6.7                           within 600
     port5        4258    350.0    359.7    375.6     25.6   3998    359.6    361.1  within 600
     port5 ret     260    357.4    361.1    363.5      6.1                           within 600
     port6        4258    353.5    363.4    379.1     25.6   3998    363.1    367.6  within 600
     port6 ret     260    364.3    367.6    369.7      5.5                           within 600
     port7        4258    349.5    359.1    375.1     25.6   3998    359.2    357.5  within 600
     port7 ret     260    354.6    357.5    360.7      6.1                           within 600
     ctx             1    370.4    370.4    370.4      0.0                           within 600
     core        39592    341.5    361.4    403.5     62.0                           within 600, skew within 100
     link     copy        sinks   min_ps  mean_ps   max_ps  skew_ps  limits
     link0    u_port0       763     68.6     72.0     81.2     12.6  within 350, skew within 80
     link1    u_port1       763     68.6     72.0     81.3     12.6  within 350, skew within 80
     link2    u_port2       763     68.6     72.0     81.2     12.6  within 350, skew within 80
     link3    u_port3       763     68.6     72.0     81.3     12.6  within 350, skew within 80
     link4    u_port4       763     68.6     72.0     81.2     12.6  within 350, skew within 80
     link5    u_port5       763     68.6     72.0     81.2     12.6  within 350, skew within 80
     link6    u_port6       763     68.6     72.0     81.2     12.6  within 350, skew within 80
     link7    u_port7       763     68.6     72.0     81.2     12.6  within 350, skew within 80

   limit missed, func SS: core insertion 601.1 ps over 600
   limit missed, shift SS: core insertion 601.1 ps over 600
   budget exceeded, func SS: gate input spread 25.2 ps over the 20 ps budget
   budget exceeded, func TT: gate input spread 22.1 ps over the 20 ps budget
   budget exceeded, func FF: gate input spread 20.3 ps over the 20 ps budget
   budget exceeded, shift SS: gate input spread 25.2 ps over the 20 ps budget
   budget exceeded, shift TT: gate input spread 22.1 ps over the 20 ps budget
   budget exceeded, shift FF: gate input spread 20.3 ps over the 20 ps budget
