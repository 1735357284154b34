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
     desc     u_gate_desc.u_cell       CLK      271.4    234.6    253.0
     desc     u_gate_desc.u_cell       GCLK     295.8    255.7    275.7
     log      u_gate_log.u_cell        CLK      266.6    230.5    248.6
     log      u_gate_log.u_cell        GCLK     289.9    250.6    270.3
     port0    u_gate_port0.u_cell      CLK      251.9    218.4    235.1
     port0    u_gate_port0.u_cell      GCLK     273.1    236.8    255.0
     port1    u_gate_port1.u_cell      CLK      253.1    219.4    236.2
     port1    u_gate_port1.u_cell      GCLK     274.4    238.0    256.2
     port2    u_gate_port2.u_cell      CLK      268.5    232.6    250.6
     port2    u_gate_port2.u_cell      GCLK     292.4    253.4    272.9
     port3    u_gate_port3.u_cell      CLK      271.3    234.5    252.9
     port3    u_gate_port3.u_cell      GCLK     295.7    255.6    275.6
     port4    u_gate_port4.u_cell      CLK      266.5    230.4    248.5
     port4    u_gate_port4.u_cell      GCLK     289.6    250.4    270.0
     port5    u_gate_port5.u_cell      CLK      263.7    228.5    246.1
     port5    u_gate_port5.u_cell      GCLK     286.3    248.1    267.2
     port6    u_gate_port6.u_cell      CLK      257.6    223.3    240.5
     port6    u_gate_port6.u_cell      GCLK     279.1    242.1    260.6
     port7    u_gate_port7.u_cell      CLK      258.7    224.2    241.5
     port7    u_gate_port7.u_cell      GCLK     280.3    243.1    261.7
     gate input spread 17.8 ps (budget 20), output spread 20.8 ps (limit 30)
     group       sinks   min_ps  mean_ps   max_ps  skew_ps inside  in_mean top_mean  limits
     ungated      5518    546.1    604.1    619.8     73.7                           over 600
     desc            8    596.7    606.5    622.9     26.1                           over 600
     log             1    605.3    605.3    605.3      0.0                           over 600
     port0        4258    583.3    594.0    609.3     26.0   3998    593.8    597.2  over 600
     port0 ret     260    594.3    597.2    600.1      5.8                           over 600
     port1        4258    585.3    596.2    611.3     26.0   3998    595.8    601.3  over 600
     port1 ret     260    599.3    601.3    603.6      4.4                           over 600
     port2        4258    578.3    589.3    604.3     26.0   3998    588.8    596.3  over 600
     port2 ret     260    592.8    596.3    601.8      9.0                           over 600
     port3        4258    580.7    591.7    606.7     26.0   3998    591.2    599.0  over 600
     port3 ret     260    595.5    599.0    602.6      7.1                           over 600
     port4        4258    575.1    586.6    614.6     39.6   3998    585.6    602.4  over 600
     port4 ret     260    588.6    602.4    614.6     26.0                           over 600
     port5        4258    572.7    584.7    614.0     41.3   3998    583.2    607.3  over 600
     port5 ret     260    586.2    607.3    614.0     27.7                           over 600
     port6        4258    586.7    601.5    616.6     29.9   3998    601.1    608.4  over 600
     port6 ret     260    586.7    608.4    613.2     26.6                           over 600
     port7        4258    589.6    600.4    615.6     26.0   3998    600.1    604.2  over 600
     port7 ret     260    600.1    604.2    608.0      7.9                           over 600
     ctx             1    594.8    594.8    594.8      0.0                           within 600
     core        39592    546.1    594.6    622.9     76.7                           over 600, skew within 100
     link     copy        sinks   min_ps  mean_ps   max_ps  skew_ps  limits
     link0    u_port0       763    109.4    115.0    123.4     14.0  within 350, skew within 80
     link1    u_port1       763    109.4    115.0    123.4     14.0  within 350, skew within 80
     link2    u_port2       763    109.4    115.0    123.4     14.0  within 350, skew within 80
     link3    u_port3       763    109.4    115.0    123.4     14.0  within 350, skew within 80
     link4    u_port4       763    109.4    115.0    123.4     14.0  within 350, skew within 80
     link5    u_port5       763    109.4    115.0    123.4     14.0  within 350, skew within 80
     link6    u_port6       763    109.4    115.0    123.4     14.0  within 350, skew within 80
     link7    u_port7       763    109.4    115.0    123.4     14.0  within 350, skew within 80

   func TT
     gate     instance                 pin    late_ps early_ps   mid_ps
     desc     u_gate_desc.u_cell       CLK      218.2    188.9    203.6
     desc     u_gate_desc.u_cell       GCLK     235.6    204.1    219.8
     log      u_gate_log.u_cell        CLK      213.6    185.1    199.3
     log      u_gate_log.u_cell        GCLK     230.2    199.6    214.9
     port0    u_gate_port0.u_cell      CLK      199.6    173.6    186.6
     port0    u_gate_port0.u_cell      GCLK     214.7    186.7    200.7
     port1    u_gate_port1.u_cell      CLK      200.8    174.6    187.7
     port1    u_gate_port1.u_cell      GCLK     216.1    188.0    202.0
     port2    u_gate_port2.u_cell      CLK      215.2    186.9    201.1
     port2    u_gate_port2.u_cell      GCLK     232.3    201.8    217.1
     port3    u_gate_port3.u_cell      CLK      218.1    188.9    203.5
     port3    u_gate_port3.u_cell      GCLK     235.5    204.0    219.8
     port4    u_gate_port4.u_cell      CLK      213.5    185.0    199.2
     port4    u_gate_port4.u_cell      GCLK     230.0    199.4    214.7
     port5    u_gate_port5.u_cell      CLK      210.5    182.9    196.7
     port5    u_gate_port5.u_cell      GCLK     226.7    197.1    211.9
     port6    u_gate_port6.u_cell      CLK      205.2    178.4    191.8
     port6    u_gate_port6.u_cell      GCLK     220.6    191.8    206.2
     port7    u_gate_port7.u_cell      CLK      206.3    179.4    192.8
     port7    u_gate_port7.u_cell      GCLK     221.9    192.9    207.4
     gate input spread 17.0 ps (budget 20), output spread 19.1 ps (limit 30)
     group       sinks   min_ps  mean_ps   max_ps  skew_ps inside  in_mean top_mean  limits
     ungated      5518    417.2    462.3    475.7     58.5                           within 600
     desc            8    470.6    480.3    505.9     35.2                           within 600
     log             1    466.4    466.4    466.4      0.0                           within 600
     port0        4258    442.2    450.9    464.2     22.0   3998    450.8    453.8  within 600
     port0 ret     260    451.5    453.8    456.2      4.7                           within 600
     port1        4258    444.1    452.9    466.1     22.0   3998    452.6    457.1  within 600
     port1 ret     260    454.9    457.1    458.9      4.0                           within 600
     port2        4258    441.6    450.5    463.5     22.0   3998    450.1    456.3  within 600
     port2 ret     260    453.2    456.3    460.8      7.6                           within 600
     port3        4258    444.1    453.0    466.1     22.0   3998    452.6    458.9  within 600
     port3 ret     260    455.9    458.9    461.7      5.8                           within 600
     port4        4258    439.0    448.4    469.9     30.9   3998    447.6    460.4  within 600
     port4 ret     260    449.8    460.4    469.9     20.1                           within 600
     port5        4258    436.4    446.0    468.2     31.8   3998    444.9    463.0  within 600
     port5 ret     260    447.2    463.0    468.2     21.0                           within 600
     port6        4258    447.4    457.7    470.8     23.4   3998    457.3    463.4  within 600
     port6 ret     260    447.4    463.4    467.8     20.4                           within 600
     port7        4258    448.6    457.3    470.6     22.0   3998    457.1    460.6  within 600
     port7 ret     260    457.0    460.6    464.0      7.0                           within 600
     ctx             1    457.4    457.4    457.4      0.0                           within 600
     core        39592    417.2    453.5    505.9     88.6                           within 600, skew within 100
     link     copy        sinks   min_ps  mean_ps   max_ps  skew_ps  limits
     link0    u_port0       763     79.6     84.6     91.3     11.7  within 350, skew within 80
     link1    u_port1       763     79.6     84.6     91.3     11.7  within 350, skew within 80
     link2    u_port2       763     79.6     84.6     91.3     11.7  within 350, skew within 80
     link3    u_port3       763     79.6     84.6     91.3     11.7  within 350, skew within 80
     link4    u_port4       763     79.6     84.6     91.3     11.7  within 350, skew within 80
     link5    u_port5       763     79.6     84.6     91.3     11.7  within 350, skew within 80
     link6    u_port6       763     79.6     84.6     91.3     11.7  within 350, skew within 80
     link7    u_port7       763     79.6     84.6     91.3     11.7  within 350, skew within 80

   func FF
     gate     instance                 pin    late_ps early_ps   mid_ps
     desc     u_gate_desc.u_cell       CLK      188.3    163.3    175.8
     desc     u_gate_desc.u_cell       GCLK     201.6    174.9    188.3
     log      u_gate_log.u_cell        CLK      183.8    159.5    171.7
     log      u_gate_log.u_cell        GCLK     196.5    170.7    183.6
     port0    u_gate_port0.u_cell      CLK      170.1    148.3    159.2
     port0    u_gate_port0.u_cell      GCLK     181.6    158.4    170.0
     port1    u_gate_port1.u_cell      CLK      171.3    149.3    160.3
     port1    u_gate_port1.u_cell      GCLK     183.0    159.6    171.3
     port2    u_gate_port2.u_cell      CLK      185.2    161.2    173.2
     port2    u_gate_port2.u_cell      GCLK     198.3    172.6    185.4
     port3    u_gate_port3.u_cell      CLK      188.3    163.3    175.8
     port3    u_gate_port3.u_cell      GCLK     201.6    174.9    188.2
     port4    u_gate_port4.u_cell      CLK      183.7    159.4    171.6
     port4    u_gate_port4.u_cell      GCLK     196.3    170.5    183.4
     port5    u_gate_port5.u_cell      CLK      180.6    157.2    168.9
     port5    u_gate_port5.u_cell      GCLK     193.0    168.1    180.6
     port6    u_gate_port6.u_cell      CLK      175.6    153.0    164.3
     port6    u_gate_port6.u_cell      GCLK     187.3    163.3    175.3
     port7    u_gate_port7.u_cell      CLK      176.7    154.0    165.4
     port7    u_gate_port7.u_cell      GCLK     188.6    164.3    176.5
     gate input spread 16.7 ps (budget 20), output spread 18.3 ps (limit 30)
     group       sinks   min_ps  mean_ps   max_ps  skew_ps inside  in_mean top_mean  limits
     ungated      5518    343.6    380.7    393.1     49.5                           within 600
     desc            8    396.7    409.0    439.5     42.8                           within 600
     log             1    386.7    386.7    386.7      0.0                           within 600
     port0        4258    360.6    368.3    380.3     19.7   3998    368.2    370.4  within 600
     port0 ret     260    368.4    370.4    372.5      4.1                           within 600
     port1        4258    362.3    370.1    382.0     19.7   3998    369.9    373.1  within 600
     port1 ret     260    370.8    373.1    374.7      3.9                           within 600
     port2        4258    362.7    370.5    382.4     19.7   3998    370.2    375.0  within 600
     port2 ret     260    371.6    375.0    379.0      7.4                           within 600
     port3        4258    365.3    373.2    385.0     19.7   3998    372.9    377.7  within 600
     port3 ret     260    374.6    377.7    380.6      5.9                           within 600
     port4        4258    360.6    368.8    386.0     25.4   3998    368.2    378.1  within 600
     port4 ret     260    369.1    378.1    386.0     16.9                           within 600
     port5        4258    357.8    366.2    383.6     25.8   3998    365.3    379.3  within 600
     port5 ret     260    366.4    379.3    383.6     17.1                           within 600
     port6        4258    366.3    374.6    386.5     20.1   3998    374.3    379.0  within 600
     port6 ret     260    366.3    379.0    383.1     16.8                           within 600
     port7        4258    366.9    374.6    386.6     19.7   3998    374.4    377.0  within 600
     port7 ret     260    373.6    377.0    380.3      6.6                           within 600
     ctx             1    378.5    378.5    378.5      0.0                           within 600
     core        39592    343.6    372.2    439.5     95.9                           within 600, skew within 100
     link     copy        sinks   min_ps  mean_ps   max_ps  skew_ps  limits
     link0    u_port0       763     62.3     67.2     73.0     10.6  within 350, skew within 80
     link1    u_port1       763     62.3     67.2     73.0     10.6  within 350, skew within 80
     link2    u_port2       763     62.3     67.2     73.0     10.6  within 350, skew within 80
     link3    u_port3       763     62.3     67.2     73.0     10.6  within 350, skew within 80
     link4    u_port4       763     62.3     67.2     73.0     10.6  within 350, skew within 80
     link5    u_port5       763     62.3     67.2     73.0     10.6  within 350, skew within 80
     link6    u_port6       763     62.3     67.2     73.0     10.6  within 350, skew within 80
     link7    u_port7       763     62.3     67.2     73.0     10.6  within 350, skew within 80

   shift SS
     gate     instance                 pin    late_ps early_ps   mid_ps
     desc     u_gate_desc.u_cell       CLK      271.4    234.6    253.0
     desc     u_gate_desc.u_cell       GCLK     295.8    255.7    275.7
     log      u_gate_log.u_cell        CLK      266.6    230.5    248.6
     log      u_gate_log.u_cell        GCLK     289.9    250.6    270.3
     port0    u_gate_port0.u_cell      CLK      251.9    218.4    235.1
     port0    u_gate_port0.u_cell      GCLK     273.1    236.8    255.0
     port1    u_gate_port1.u_cell      CLK      253.1    219.4    236.2
     port1    u_gate_port1.u_cell      GCLK     274.4    238.0    256.2
     port2    u_gate_port2.u_cell      CLK      268.5    232.6    250.6
     port2    u_gate_port2.u_cell      GCLK     292.4    253.4    272.9
     port3    u_gate_port3.u_cell      CLK      271.3    234.5    252.9
     port3    u_gate_port3.u_cell      GCLK     295.7    255.6    275.6
     port4    u_gate_port4.u_cell      CLK      266.5    230.4    248.5
     port4    u_gate_port4.u_cell      GCLK     289.6    250.4    270.0
     port5    u_gate_port5.u_cell      CLK      263.7    228.5    246.1
     port5    u_gate_port5.u_cell      GCLK     286.3    248.1    267.2
     port6    u_gate_port6.u_cell      CLK      257.6    223.3    240.5
     port6    u_gate_port6.u_cell      GCLK     279.1    242.1    260.6
     port7    u_gate_port7.u_cell      CLK      258.7    224.2    241.5
     port7    u_gate_port7.u_cell      GCLK     280.3    243.1    261.7
     gate input spread 17.8 ps (budget 20), output spread 20.8 ps (limit 30)
     group       sinks   min_ps  mean_ps   max_ps  skew_ps inside  in_mean top_mean  limits
     ungated      5518    546.1    604.1    619.8     73.7                           over 600
     desc            8    596.7    606.5    622.9     26.1                           over 600
     log             1    605.3    605.3    605.3      0.0                           over 600
     port0        4258    583.3    594.0    609.3     26.0   3998    593.8    597.2  over 600
     port0 ret     260    594.3    597.2    600.1      5.8                           over 600
     port1        4258    585.3    596.2    611.3     26.0   3998    595.8    601.3  over 600
     port1 ret     260    599.3    601.3    603.6      4.4                           over 600
     port2        4258    578.3    589.3    604.3     26.0   3998    588.8    596.3  over 600
     port2 ret     260    592.8    596.3    601.8      9.0                           over 600
     port3        4258    580.7    591.7    606.7     26.0   3998    591.2    599.0  over 600
     port3 ret     260    595.5    599.0    602.6      7.1                           over 600
     port4        4258    575.1    586.6    614.6     39.6   3998    585.6    602.4  over 600
     port4 ret     260    588.6    602.4    614.6     26.0                           over 600
     port5        4258    572.7    584.7    614.0     41.3   3998    583.2    607.3  over 600
     port5 ret     260    586.2    607.3    614.0     27.7                           over 600
     port6        4258    586.7    601.5    616.6     29.9   3998    601.1    608.4  over 600
     port6 ret     260    586.7    608.4    613.2     26.6                           over 600
     port7        4258    589.6    600.4    615.6     26.0   3998    600.1    604.2  over 600
     port7 ret     260    600.1    604.2    608.0      7.9                           over 600
     ctx             1    594.8    594.8    594.8      0.0                           within 600
     core        39592    546.1    594.6    622.9     76.7                           over 600, skew within 100
     link     copy        sinks   min_ps  mean_ps   max_ps  skew_ps  limits
     link0    u_port0       763    109.4    115.0    123.4     14.0  within 350, skew within 80
     link1    u_port1       763    109.4    115.0    123.4     14.0  within 350, skew within 80
     link2    u_port2       763    109.4    115.0    123.4     14.0  within 350, skew within 80
     link3    u_port3       763    109.4    115.0    123.4     14.0  within 350, skew within 80
     link4    u_port4       763    109.4    115.0    123.4     14.0  within 350, skew within 80
     link5    u_port5       763    109.4    115.0    123.4     14.0  within 350, skew within 80
     link6    u_port6       763    109.4    115.0    123.4     14.0  within 350, skew within 80
     link7    u_port7       763    109.4    115.0    123.4     14.0  within 350, skew within 80

   shift TT
     gate     instance                 pin    late_ps early_ps   mid_ps
     desc     u_gate_desc.u_cell       CLK      218.2    188.9    203.6
     desc     u_gate_desc.u_cell       GCLK     235.6    204.1    219.8
     log      u_gate_log.u_cell        CLK      213.6    185.1    199.3
     log      u_gate_log.u_cell        GCLK     230.2    199.6    214.9
     port0    u_gate_port0.u_cell      CLK      199.6    173.6    186.6
     port0    u_gate_port0.u_cell      GCLK     214.7    186.7    200.7
     port1    u_gate_port1.u_cell      CLK      200.8    174.6    187.7
     port1    u_gate_port1.u_cell      GCLK     216.1    188.0    202.0
     port2    u_gate_port2.u_cell      CLK      215.2    186.9    201.1
     port2    u_gate_port2.u_cell      GCLK     232.3    201.8    217.1
     port3    u_gate_port3.u_cell      CLK      218.1    188.9    203.5
     port3    u_gate_port3.u_cell      GCLK     235.5    204.0    219.8
     port4    u_gate_port4.u_cell      CLK      213.5    185.0    199.2
     port4    u_gate_port4.u_cell      GCLK     230.0    199.4    214.7
     port5    u_gate_port5.u_cell      CLK      210.5    182.9    196.7
     port5    u_gate_port5.u_cell      GCLK     226.7    197.1    211.9
     port6    u_gate_port6.u_cell      CLK      205.2    178.4    191.8
     port6    u_gate_port6.u_cell      GCLK     220.6    191.8    206.2
     port7    u_gate_port7.u_cell      CLK      206.3    179.4    192.8
     port7    u_gate_port7.u_cell      GCLK     221.9    192.9    207.4
     gate input spread 17.0 ps (budget 20), output spread 19.1 ps (limit 30)
     group       sinks   min_ps  mean_ps   max_ps  skew_ps inside  in_mean top_mean  limits
     ungated      5518    417.2    462.3    475.7     58.5                           within 600
     desc            8    470.6    480.3    505.9     35.2                           within 600
     log             1    466.4    466.4    466.4      0.0                           within 600
     port0        4258    442.2    450.9    464.2     22.0   3998    450.8    453.8  within 600
     port0 ret     260    451.5    453.8    456.2      4.7                           within 600
     port1        4258    444.1    452.9    466.1     22.0   3998    452.6    457.1  within 600
     port1 ret     260    454.9    457.1    458.9      4.0                           within 600
     port2        4258    441.6    450.5    463.5     22.0   3998    450.1    456.3  within 600
     port2 ret     260    453.2    456.3    460.8      7.6                           within 600
     port3        4258    444.1    453.0    466.1     22.0   3998    452.6    458.9  within 600
     port3 ret     260    455.9    458.9    461.7      5.8                           within 600
     port4        4258    439.0    448.4    469.9     30.9   3998    447.6    460.4  within 600
     port4 ret     260    449.8    460.4    469.9     20.1                           within 600
     port5        4258    436.4    446.0    468.2     31.8   3998    444.9    463.0  within 600
     port5 ret     260    447.2    463.0    468.2     21.0                           within 600
     port6        4258    447.4    457.7    470.8     23.4   3998    457.3    463.4  within 600
     port6 ret     260    447.4    463.4    467.8     20.4                           within 600
     port7        4258    448.6    457.3    470.6     22.0   3998    457.1    460.6  within 600
     port7 ret     260    457.0    460.6    464.0      7.0                           within 600
     ctx             1    457.4    457.4    457.4      0.0                           within 600
     core        39592    417.2    453.5    505.9     88.6                           within 600, skew within 100
     link     copy        sinks   min_ps  mean_ps   max_ps  skew_ps  limits
     link0    u_port0       763     79.6     84.6     91.3     11.7  within 350, skew within 80
     link1    u_port1       763     79.6     84.6     91.3     11.7  within 350, skew within 80
     link2    u_port2       763     79.6     84.6     91.3     11.7  within 350, skew within 80
     link3    u_port3       763     79.6     84.6     91.3     11.7  within 350, skew within 80
     link4    u_port4       763     79.6     84.6     91.3     11.7  within 350, skew within 80
     link5    u_port5       763     79.6     84.6     91.3     11.7  within 350, skew within 80
     link6    u_port6       763     79.6     84.6     91.3     11.7  within 350, skew within 80
     link7    u_port7       763     79.6     84.6     91.3     11.7  within 350, skew within 80

   shift FF
     gate     instance                 pin    late_ps early_ps   mid_ps
     desc     u_gate_desc.u_cell       CLK      188.3    163.3    175.8
     desc     u_gate_desc.u_cell       GCLK     201.6    174.9    188.3
     log      u_gate_log.u_cell        CLK      183.8    159.5    171.7
     log      u_gate_log.u_cell        GCLK     196.5    170.7    183.6
     port0    u_gate_port0.u_cell      CLK      170.1    148.3    159.2
     port0    u_gate_port0.u_cell      GCLK     181.6    158.4    170.0
     port1    u_gate_port1.u_cell      CLK      171.3    149.3    160.3
     port1    u_gate_port1.u_cell      GCLK     183.0    159.6    171.3
     port2    u_gate_port2.u_cell      CLK      185.2    161.2    173.2
     port2    u_gate_port2.u_cell      GCLK     198.3    172.6    185.4
     port3    u_gate_port3.u_cell      CLK      188.3    163.3    175.8
     port3    u_gate_port3.u_cell      GCLK     201.6    174.9    188.2
     port4    u_gate_port4.u_cell      CLK      183.7    159.4    171.6
     port4    u_gate_port4.u_cell      GCLK     196.3    170.5    183.4
     port5    u_gate_port5.u_cell      CLK      180.6    157.2    168.9
     port5    u_gate_port5.u_cell      GCLK     193.0    168.1    180.6
     port6    u_gate_port6.u_cell      CLK      175.6    153.0    164.3
     port6    u_gate_port6.u_cell      GCLK     187.3    163.3    175.3
     port7    u_gate_port7.u_cell      CLK      176.7    154.0    165.4
     port7    u_gate_port7.u_cell      GCLK     188.6    164.3    176.5
     gate input spread 16.7 ps (budget 20), output spread 18.3 ps (limit 30)
     group       sinks   min_ps  mean_ps   max_ps  skew_ps inside  in_mean top_mean  limits
     ungated      5518    343.6    380.7    393.1     49.5                           within 600
     desc            8    396.7    409.0    439.5     42.8                           within 600
     log             1    386.7    386.7    386.7      0.0                           within 600
     port0        4258    360.6    368.3    380.3     19.7   3998    368.2    370.4  within 600
     port0 ret     260    368.4    370.4    372.5      4.1                           within 600
     port1        4258    362.3    370.1    382.0     19.7   3998    369.9    373.1  within 600
     port1 ret     260    370.8    373.1    374.7      3.9                           within 600
     port2        4258    362.7    370.5    382.4     19.7   3998    370.2    375.0  within 600
     port2 ret     260    371.6    375.0    379.0      7.4                           within 600
     port3        4258    365.3    373.2    385.0     19.7   3998    372.9    377.7  within 600
     port3 ret     260    374.6    377.7    380.6      5.9                           within 600
     port4        4258    360.6    368.8    386.0     25.4   3998    368.2    378.1  within 600
     port4 ret     260    369.1    378.1    386.0     16.9                           within 600
     port5        4258    357.8    366.2    383.6     25.8   3998    365.3    379.3  within 600
     port5 ret     260    366.4    379.3    383.6     17.1                           within 600
     port6        4258    366.3    374.6    386.5     20.1   3998    374.3    379.0  within 600
     port6 ret     260    366.3    379.0    383.1     16.8                           within 600
     port7        4258    366.9    374.6    386.6     19.7   3998    374.4    377.0  within 600
     port7 ret     260    373.6    377.0    380.3      6.6                           within 600
     ctx             1    378.5    378.5    378.5      0.0                           within 600
     core        39592    343.6    372.2    439.5     95.9                           within 600, skew within 100
     link     copy        sinks   min_ps  mean_ps   max_ps  skew_ps  limits
     link0    u_port0       763     62.3     67.2     73.0     10.6  within 350, skew within 80
     link1    u_port1       763     62.3     67.2     73.0     10.6  within 350, skew within 80
     link2    u_port2       763     62.3     67.2     73.0     10.6  within 350, skew within 80
     link3    u_port3       763     62.3     67.2     73.0     10.6  within 350, skew within 80
     link4    u_port4       763     62.3     67.2     73.0     10.6  within 350, skew within 80
     link5    u_port5       763     62.3     67.2     73.0     10.6  within 350, skew within 80
     link6    u_port6       763     62.3     67.2     73.0     10.6  within 350, skew within 80
     link7    u_port7       763     62.3     67.2     73.0     10.6  within 350, skew within 80

   limit missed, func SS: core insertion 622.9 ps over 600
   limit missed, shift SS: core insertion 622.9 ps over 600
