.. Made by scripts/budget_table.py from
   flat_budgets_func_slow.csv, flat_budgets_func_fast.csv, flat_budgets_shift_slow.csv, flat_budgets_shift_fast.csv

Mean clock arrival at each lane's registers, and at its ``clk`` pin in
parentheses (ns):

=======  =============  =============  =============  =============
lane     func slow      func fast      shift slow     shift fast
=======  =============  =============  =============  =============
u_lane0  1.534 (0.709)  0.663 (0.314)  1.534 (0.709)  0.663 (0.314)
u_lane1  1.634 (0.806)  0.710 (0.360)  1.634 (0.806)  0.710 (0.360)
u_lane2  1.626 (0.801)  0.735 (0.386)  1.626 (0.801)  0.735 (0.386)
u_lane3  1.619 (0.794)  0.728 (0.379)  1.619 (0.794)  0.728 (0.379)
=======  =============  =============  =============  =============

Functional mode, slow corner: worst slack through each port group and each
side's margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +3.367      +1.212     +0.793     +0.511    +1.604      +0.599
u_lane0  wr     +4.313      +1.330     +1.876     +0.580    +2.338      +0.650
u_lane0  blk    +2.852      +1.181     +1.281     +0.528    +1.535      +0.569
u_lane0  rd     +3.553      +1.120     +0.860     +0.475    +2.064      +0.467
u_lane0  done   +4.131      +1.166     +1.897     +0.638    +2.234      +0.476
u_lane0  pkt    +2.390      +1.584     +0.968     +1.023    +1.422      +0.424
u_lane0  scan   +3.002      +0.701     +0.808     +0.446    +2.186      +0.255
u_lane0  rst_n  +3.714      +0.992     +2.038     +0.434    +1.669      +0.558
u_lane1  bin    +3.113      +1.246     +0.487     +0.537    +1.580      +0.542
u_lane1  wr     +3.500      +1.265     +1.079     +0.569    +2.339      +0.667
u_lane1  blk    +3.631      +1.160     +1.075     +0.516    +1.643      +0.589
u_lane1  rd     +3.390      +1.116     +0.777     +0.586    +2.115      +0.469
u_lane1  done   +4.392      +1.055     +1.545     +0.561    +2.362      +0.481
u_lane1  pkt    +2.402      +1.623     +0.877     +1.061    +1.385      +0.487
u_lane1  scan   +3.126      +0.805     +1.050     +0.478    +2.040      +0.298
u_lane1  rst_n  +3.649      +1.050     +1.982     +0.469    +1.666      +0.561
u_lane2  bin    +2.519      +1.646     +0.603     +0.926    +1.376      +0.633
u_lane2  wr     +3.350      +1.306     +0.969     +0.597    +2.355      +0.689
u_lane2  blk    +3.172      +1.209     +0.747     +0.498    +1.511      +0.589
u_lane2  rd     +3.408      +1.077     +1.309     +0.493    +2.073      +0.482
u_lane2  done   +3.920      +1.054     +1.701     +0.532    +2.026      +0.518
u_lane2  pkt    +3.923      +1.034     +2.209     +0.447    +1.556      +0.432
u_lane2  scan   +3.001      +0.985     +1.096     +0.646    +1.778      +0.277
u_lane2  rst_n  +3.565      +1.131     +1.904     +0.540    +1.661      +0.572
u_lane3  bin    +2.391      +1.612     +0.674     +0.754    +1.433      +0.655
u_lane3  wr     +4.105      +1.241     +1.711     +0.515    +2.327      +0.656
u_lane3  blk    +3.524      +1.203     +0.849     +0.582    +1.573      +0.546
u_lane3  rd     +3.551      +1.148     +1.302     +0.581    +1.993      +0.470
u_lane3  done   +4.159      +1.002     +1.945     +0.532    +2.160      +0.440
u_lane3  pkt    +3.849      +1.071     +2.204     +0.470    +1.518      +0.442
u_lane3  scan   +3.318      +1.010     +1.152     +0.592    +1.994      +0.314
u_lane3  rst_n  +3.304      +1.307     +1.686     +0.749    +1.618      +0.553
=======  =====  ==========  =========  =========  ========  ==========  =========

Functional mode, fast corner: worst slack through each port group and each
side's margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +5.592      +0.416     +2.281     +0.123    +2.868      +0.186
u_lane0  wr     +5.935      +0.463     +2.673     +0.236    +3.236      +0.193
u_lane0  blk    +5.422      +0.427     +2.481     +0.145    +2.933      +0.191
u_lane0  rd     +5.733      +0.384     +2.351     +0.107    +3.067      +0.136
u_lane0  done   +5.849      +0.399     +2.698     +0.230    +3.151      +0.135
u_lane0  pkt    +5.194      +0.520     +2.358     +0.338    +2.819      +0.119
u_lane0  scan   +4.555      +0.353     +1.625     +0.263    +2.928      +0.090
u_lane0  rst_n  +5.692      +0.355     +2.534     +0.097    +3.156      +0.258
u_lane1  bin    +5.453      +0.422     +2.145     +0.120    +2.854      +0.185
u_lane1  wr     +5.609      +0.444     +2.354     +0.234    +3.229      +0.200
u_lane1  blk    +5.773      +0.395     +2.473     +0.115    +2.961      +0.173
u_lane1  rd     +5.655      +0.389     +2.310     +0.143    +3.077      +0.135
u_lane1  done   +5.961      +0.367     +2.605     +0.174    +3.188      +0.136
u_lane1  pkt    +5.210      +0.525     +2.386     +0.349    +2.809      +0.137
u_lane1  scan   +4.636      +0.366     +1.737     +0.257    +2.888      +0.099
u_lane1  rst_n  +5.671      +0.373     +2.516     +0.104    +3.155      +0.258
u_lane2  bin    +5.280      +0.596     +2.198     +0.261    +2.793      +0.185
u_lane2  wr     +5.633      +0.448     +2.390     +0.231    +3.238      +0.202
u_lane2  blk    +5.605      +0.433     +2.350     +0.129    +2.925      +0.195
u_lane2  rd     +5.656      +0.365     +2.482     +0.119    +3.089      +0.136
u_lane2  done   +5.852      +0.379     +2.668     +0.186    +3.159      +0.146
u_lane2  pkt    +5.731      +0.353     +2.821     +0.100    +2.864      +0.118
u_lane2  scan   +4.486      +0.440     +1.667     +0.319    +2.794      +0.099
u_lane2  rst_n  +5.633      +0.408     +2.477     +0.135    +3.156      +0.263
u_lane3  bin    +5.241      +0.604     +2.274     +0.256    +2.809      +0.278
u_lane3  wr     +5.892      +0.442     +2.634     +0.232    +3.219      +0.190
u_lane3  blk    +5.717      +0.396     +2.366     +0.125    +2.936      +0.199
u_lane3  rd     +5.710      +0.376     +2.496     +0.134    +3.051      +0.133
u_lane3  done   +5.866      +0.367     +2.720     +0.208    +3.146      +0.122
u_lane3  pkt    +5.711      +0.363     +2.810     +0.110    +2.855      +0.121
u_lane3  scan   +4.618      +0.477     +1.723     +0.274    +2.865      +0.121
u_lane3  rst_n  +5.565      +0.435     +2.432     +0.180    +3.133      +0.249
=======  =====  ==========  =========  =========  ========  ==========  =========

Scan shift, slow corner: worst slack through each port group and each side's
margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +36.224     +1.212     +13.593    +0.511    +21.662     +0.599
u_lane0  wr     +37.171     +1.330     +14.676    +0.580    +22.397     +0.650
u_lane0  blk    +35.710     +1.181     +14.081    +0.528    +21.593     +0.569
u_lane0  rd     +36.411     +1.120     +13.661    +0.475    +22.122     +0.467
u_lane0  done   +36.989     +1.166     +14.697    +0.638    +22.292     +0.476
u_lane0  pkt    +35.248     +1.584     +13.768    +1.023    +21.480     +0.424
u_lane0  scan   +17.288     +0.701     +2.665     +0.282    +14.615     +0.419
u_lane0  rst_n  +36.572     +0.992     +15.178    +0.434    +21.387     +0.558
u_lane1  bin    +35.971     +1.246     +13.287    +0.537    +21.638     +0.542
u_lane1  wr     +36.358     +1.265     +13.880    +0.569    +22.397     +0.667
u_lane1  blk    +36.489     +1.160     +13.875    +0.516    +21.701     +0.589
u_lane1  rd     +36.248     +1.116     +13.577    +0.586    +22.173     +0.469
u_lane1  done   +37.250     +1.055     +14.345    +0.561    +22.420     +0.481
u_lane1  pkt    +35.260     +1.623     +13.677    +1.061    +21.443     +0.487
u_lane1  scan   +17.412     +0.805     +2.907     +0.314    +14.469     +0.462
u_lane1  rst_n  +36.507     +1.051     +15.122    +0.469    +21.384     +0.561
u_lane2  bin    +35.377     +1.646     +13.403    +0.926    +21.434     +0.633
u_lane2  wr     +36.208     +1.306     +13.769    +0.597    +22.414     +0.689
u_lane2  blk    +36.030     +1.209     +13.547    +0.498    +21.569     +0.589
u_lane2  rd     +36.266     +1.077     +14.109    +0.493    +22.130     +0.482
u_lane2  done   +36.778     +1.054     +14.501    +0.532    +22.085     +0.518
u_lane2  pkt    +36.781     +1.034     +15.009    +0.447    +21.614     +0.432
u_lane2  scan   +17.287     +0.985     +2.953     +0.490    +14.207     +0.441
u_lane2  rst_n  +36.423     +1.131     +15.044    +0.540    +21.379     +0.572
u_lane3  bin    +35.249     +1.612     +13.474    +0.754    +21.491     +0.655
u_lane3  wr     +36.962     +1.240     +14.511    +0.515    +22.385     +0.656
u_lane3  blk    +36.382     +1.203     +13.649    +0.582    +21.631     +0.546
u_lane3  rd     +36.409     +1.148     +14.102    +0.581    +22.051     +0.470
u_lane3  done   +37.017     +1.002     +14.745    +0.532    +22.218     +0.440
u_lane3  pkt    +36.707     +1.071     +15.004    +0.470    +21.576     +0.442
u_lane3  scan   +17.604     +1.010     +3.009     +0.514    +14.423     +0.478
u_lane3  rst_n  +36.162     +1.307     +14.826    +0.749    +21.336     +0.553
=======  =====  ==========  =========  =========  ========  ==========  =========

Scan shift, fast corner: worst slack through each port group and each side's
margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +38.450     +0.416     +15.081    +0.123    +22.926     +0.186
u_lane0  wr     +38.793     +0.463     +15.473    +0.236    +23.294     +0.193
u_lane0  blk    +38.280     +0.427     +15.281    +0.145    +22.991     +0.191
u_lane0  rd     +38.591     +0.384     +15.151    +0.107    +23.125     +0.136
u_lane0  done   +38.707     +0.399     +15.498    +0.230    +23.209     +0.135
u_lane0  pkt    +38.052     +0.520     +15.158    +0.338    +22.877     +0.119
u_lane0  scan   +18.841     +0.353     +3.482     +0.099    +15.357     +0.217
u_lane0  rst_n  +38.550     +0.355     +15.674    +0.097    +22.874     +0.258
u_lane1  bin    +38.311     +0.422     +14.945    +0.120    +22.912     +0.185
u_lane1  wr     +38.467     +0.444     +15.154    +0.234    +23.287     +0.200
u_lane1  blk    +38.631     +0.395     +15.273    +0.115    +23.019     +0.173
u_lane1  rd     +38.513     +0.389     +15.110    +0.143    +23.135     +0.135
u_lane1  done   +38.819     +0.367     +15.405    +0.174    +23.246     +0.136
u_lane1  pkt    +38.068     +0.525     +15.186    +0.349    +22.867     +0.137
u_lane1  scan   +18.922     +0.366     +3.594     +0.093    +15.317     +0.227
u_lane1  rst_n  +38.529     +0.373     +15.656    +0.104    +22.873     +0.258
u_lane2  bin    +38.138     +0.596     +14.998    +0.261    +22.851     +0.185
u_lane2  wr     +38.491     +0.448     +15.190    +0.231    +23.296     +0.202
u_lane2  blk    +38.463     +0.433     +15.150    +0.129    +22.983     +0.195
u_lane2  rd     +38.514     +0.365     +15.282    +0.119    +23.147     +0.136
u_lane2  done   +38.710     +0.379     +15.468    +0.186    +23.217     +0.146
u_lane2  pkt    +38.589     +0.353     +15.621    +0.100    +22.922     +0.118
u_lane2  scan   +18.772     +0.440     +3.524     +0.170    +15.223     +0.202
u_lane2  rst_n  +38.491     +0.408     +15.617    +0.135    +22.874     +0.263
u_lane3  bin    +38.099     +0.604     +15.074    +0.256    +22.867     +0.278
u_lane3  wr     +38.750     +0.442     +15.434    +0.232    +23.277     +0.190
u_lane3  blk    +38.575     +0.396     +15.166    +0.125    +22.994     +0.199
u_lane3  rd     +38.568     +0.376     +15.296    +0.134    +23.109     +0.133
u_lane3  done   +38.724     +0.367     +15.520    +0.208    +23.204     +0.122
u_lane3  pkt    +38.569     +0.363     +15.610    +0.110    +22.913     +0.121
u_lane3  scan   +18.904     +0.477     +3.580     +0.191    +15.294     +0.240
u_lane3  rst_n  +38.423     +0.435     +15.572    +0.180    +22.851     +0.249
=======  =====  ==========  =========  =========  ========  ==========  =========

Worst margin of each side over the four lanes and the four runs (ns):

=====  =====  ========  ====================================  =========  =================================
group  check  top side  where                                 lane side  where
=====  =====  ========  ====================================  =========  =================================
bin    setup  +0.487    u_lane1/bin_magnitude[26], func slow  +1.376     u_lane2/bin_valid, func slow
bin    hold   +0.120    u_lane1/bin_magnitude[11], func fast  +0.185     u_lane1/bin_ready, func fast
wr     setup  +0.969    u_lane2/wr_ready, func slow           +2.327     u_lane3/wr_valid, func slow
wr     hold   +0.231    u_lane2/wr_data[43], func fast        +0.190     u_lane3/wr_data[53], func fast
blk    setup  +0.747    u_lane2/blk_sf[2], func slow          +1.511     u_lane2/blk_valid, func slow
blk    hold   +0.115    u_lane1/blk_valid, func fast          +0.173     u_lane1/blk_ready, func fast
rd     setup  +0.777    u_lane1/rd_data[16], func slow        +1.993     u_lane3/rd_ready, func slow
rd     hold   +0.107    u_lane0/rd_ready, func fast           +0.133     u_lane3/rd_valid, func fast
done   setup  +1.545    u_lane1/done_state[1], func slow      +2.026     u_lane2/done_state[13], func slow
done   hold   +0.174    u_lane1/done_ready, func fast         +0.122     u_lane3/done_state[61], func fast
pkt    setup  +0.877    u_lane1/pkt_data[5], func slow        +1.385     u_lane1/pkt_ready, func slow
pkt    hold   +0.100    u_lane2/pkt_ready, func fast          +0.118     u_lane2/pkt_data[22], func fast
scan   setup  +0.808    u_lane0/scan_out[1], func slow        +1.778     u_lane2/scan_out[0], func slow
scan   hold   +0.093    u_lane1/scan_in[1], shift fast        +0.090     u_lane0/scan_in[0], func fast
rst_n  setup  +1.686    u_lane3/rst_n, func slow              +1.618     u_lane3/rst_n, func slow
rst_n  hold   +0.097    u_lane0/rst_n, func fast              +0.249     u_lane3/rst_n, func fast
=====  =====  ========  ====================================  =========  =================================
