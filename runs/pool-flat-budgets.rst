.. Made by scripts/budget_table.py from
   flat_budgets_func_slow.csv, flat_budgets_func_fast.csv, flat_budgets_shift_slow.csv, flat_budgets_shift_fast.csv

Mean clock arrival at each lane's registers, and at its ``clk`` pin in
parentheses (ns):

=======  =============  =============  =============  =============
lane     func slow      func fast      shift slow     shift fast
=======  =============  =============  =============  =============
u_lane0  1.701 (0.862)  0.690 (0.339)  1.701 (0.862)  0.690 (0.339)
u_lane1  1.715 (0.867)  0.703 (0.344)  1.715 (0.867)  0.703 (0.344)
u_lane2  1.759 (0.915)  0.736 (0.381)  1.759 (0.915)  0.736 (0.381)
u_lane3  1.722 (0.896)  0.729 (0.380)  1.722 (0.896)  0.729 (0.380)
=======  =============  =============  =============  =============

Functional mode, slow corner: worst slack through each port group and each
side's margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +3.247      +1.278     +0.721     +0.487    +1.525      +0.584
u_lane0  wr     +3.560      +1.908     +1.127     +0.843    +2.350      +0.661
u_lane0  blk    +3.552      +1.235     +1.242     +0.607    +1.523      +0.563
u_lane0  rd     +3.072      +1.389     +0.453     +0.593    +2.106      +0.493
u_lane0  done   +3.274      +1.481     +0.978     +0.755    +2.223      +0.485
u_lane0  pkt    +2.352      +1.974     +0.412     +1.534    +1.397      +0.389
u_lane0  scan   +2.640      +1.299     +0.593     +0.976    +2.009      +0.308
u_lane0  rst_n  +3.682      +0.979     +2.063     +0.410    +1.617      +0.569
u_lane1  bin    +3.585      +1.282     +1.002     +0.448    +1.511      +0.614
u_lane1  wr     +3.334      +1.865     +0.926     +0.866    +2.335      +0.695
u_lane1  blk    +3.112      +1.572     +0.597     +0.774    +1.595      +0.584
u_lane1  rd     +3.267      +1.520     +0.494     +0.763    +2.030      +0.481
u_lane1  done   +2.896      +1.557     +0.392     +0.880    +2.283      +0.467
u_lane1  pkt    +2.401      +2.015     +0.423     +1.512    +1.382      +0.391
u_lane1  scan   +2.606      +1.321     +0.588     +0.975    +1.952      +0.316
u_lane1  rst_n  +3.538      +1.101     +1.936     +0.511    +1.592      +0.590
u_lane2  bin    +2.127      +1.858     +0.382     +1.095    +1.507      +0.628
u_lane2  wr     +2.882      +2.498     +0.381     +1.420    +2.112      +0.691
u_lane2  blk    +2.968      +1.440     +0.520     +0.814    +1.511      +0.581
u_lane2  rd     +3.081      +1.645     +0.414     +0.931    +1.992      +0.507
u_lane2  done   +2.903      +1.545     +0.348     +0.883    +2.100      +0.460
u_lane2  pkt    +3.033      +1.505     +0.403     +0.814    +1.451      +0.399
u_lane2  scan   +2.542      +1.407     +0.563     +0.796    +1.820      +0.309
u_lane2  rst_n  +3.326      +1.283     +1.711     +0.718    +1.613      +0.565
u_lane3  bin    +2.689      +1.791     +0.286     +1.078    +1.449      +0.610
u_lane3  wr     +2.978      +2.434     +0.553     +1.631    +2.281      +0.655
u_lane3  blk    +2.331      +1.373     +0.549     +0.795    +1.628      +0.522
u_lane3  rd     +2.714      +1.671     +0.439     +0.964    +1.999      +0.510
u_lane3  done   +2.798      +1.951     +0.505     +1.259    +1.920      +0.476
u_lane3  pkt    +3.283      +1.588     +0.555     +0.864    +1.420      +0.371
u_lane3  scan   +2.546      +1.352     +0.636     +0.807    +1.763      +0.265
u_lane3  rst_n  +3.334      +1.284     +1.723     +0.710    +1.606      +0.573
=======  =====  ==========  =========  =========  ========  ==========  =========

Functional mode, fast corner: worst slack through each port group and each
side's margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +5.397      +0.537     +2.116     +0.203    +2.838      +0.206
u_lane0  wr     +5.679      +0.619     +2.430     +0.304    +3.232      +0.199
u_lane0  blk    +5.590      +0.516     +2.391     +0.243    +2.925      +0.238
u_lane0  rd     +5.361      +0.462     +2.016     +0.234    +3.076      +0.147
u_lane0  done   +5.604      +0.536     +2.380     +0.288    +3.144      +0.140
u_lane0  pkt    +4.999      +0.467     +2.170     +0.335    +2.815      +0.110
u_lane0  scan   +4.561      +0.515     +1.509     +0.273    +2.883      +0.105
u_lane0  rst_n  +5.589      +0.429     +2.453     +0.172    +3.135      +0.257
u_lane1  bin    +5.612      +0.514     +2.315     +0.166    +2.833      +0.202
u_lane1  wr     +5.691      +0.609     +2.417     +0.304    +3.238      +0.209
u_lane1  blk    +5.390      +0.701     +2.106     +0.372    +2.943      +0.174
u_lane1  rd     +5.477      +0.556     +2.089     +0.262    +3.054      +0.142
u_lane1  done   +5.514      +0.528     +2.202     +0.375    +3.160      +0.133
u_lane1  pkt    +5.041      +0.492     +2.219     +0.341    +2.805      +0.109
u_lane1  scan   +4.543      +0.539     +1.521     +0.299    +2.869      +0.106
u_lane1  rst_n  +5.562      +0.449     +2.431     +0.187    +3.128      +0.262
u_lane2  bin    +5.032      +0.703     +2.083     +0.413    +2.833      +0.186
u_lane2  wr     +5.271      +0.774     +1.996     +0.462    +3.159      +0.207
u_lane2  blk    +5.292      +0.689     +2.129     +0.421    +2.919      +0.182
u_lane2  rd     +5.470      +0.508     +2.158     +0.347    +3.042      +0.150
u_lane2  done   +5.483      +0.658     +2.185     +0.408    +3.163      +0.132
u_lane2  pkt    +5.375      +0.678     +2.190     +0.383    +2.826      +0.110
u_lane2  scan   +4.436      +0.468     +1.368     +0.166    +2.822      +0.120
u_lane2  rst_n  +5.337      +0.638     +2.204     +0.384    +3.132      +0.254
u_lane3  bin    +5.301      +0.709     +2.074     +0.388    +2.804      +0.268
u_lane3  wr     +5.320      +0.766     +2.068     +0.504    +3.208      +0.195
u_lane3  blk    +5.128      +0.607     +2.085     +0.344    +2.954      +0.189
u_lane3  rd     +5.435      +0.460     +2.204     +0.308    +3.042      +0.152
u_lane3  done   +5.442      +0.627     +2.205     +0.465    +3.129      +0.135
u_lane3  pkt    +5.371      +0.683     +2.225     +0.379    +2.818      +0.101
u_lane3  scan   +4.523      +0.428     +1.441     +0.169    +2.801      +0.106
u_lane3  rst_n  +5.427      +0.564     +2.293     +0.308    +3.132      +0.257
=======  =====  ==========  =========  =========  ========  ==========  =========

Scan shift, slow corner: worst slack through each port group and each side's
margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +36.105     +1.278     +13.521    +0.487    +21.583     +0.584
u_lane0  wr     +36.418     +1.908     +13.927    +0.844    +22.408     +0.661
u_lane0  blk    +36.410     +1.235     +14.042    +0.607    +21.581     +0.563
u_lane0  rd     +35.930     +1.389     +13.253    +0.592    +22.164     +0.493
u_lane0  done   +36.132     +1.481     +13.778    +0.755    +22.281     +0.485
u_lane0  pkt    +35.210     +1.974     +13.212    +1.534    +21.455     +0.389
u_lane0  scan   +16.926     +1.299     +2.450     +0.812    +14.438     +0.472
u_lane0  rst_n  +36.540     +0.979     +15.203    +0.410    +21.335     +0.569
u_lane1  bin    +36.443     +1.282     +13.802    +0.447    +21.569     +0.614
u_lane1  wr     +36.192     +1.865     +13.726    +0.866    +22.394     +0.695
u_lane1  blk    +35.970     +1.572     +13.397    +0.774    +21.653     +0.584
u_lane1  rd     +36.125     +1.520     +13.294    +0.763    +22.088     +0.481
u_lane1  done   +35.754     +1.557     +13.192    +0.880    +22.341     +0.467
u_lane1  pkt    +35.259     +2.015     +13.223    +1.512    +21.440     +0.391
u_lane1  scan   +16.892     +1.321     +2.445     +0.811    +14.381     +0.480
u_lane1  rst_n  +36.396     +1.101     +15.077    +0.511    +21.310     +0.590
u_lane2  bin    +34.985     +1.858     +13.182    +1.095    +21.565     +0.628
u_lane2  wr     +35.740     +2.498     +13.181    +1.420    +22.170     +0.691
u_lane2  blk    +35.826     +1.440     +13.320    +0.814    +21.569     +0.581
u_lane2  rd     +35.939     +1.645     +13.214    +0.931    +22.050     +0.507
u_lane2  done   +35.761     +1.545     +13.148    +0.883    +22.158     +0.460
u_lane2  pkt    +35.891     +1.505     +13.203    +0.814    +21.509     +0.399
u_lane2  scan   +16.828     +1.407     +2.420     +0.796    +14.249     +0.473
u_lane2  rst_n  +36.184     +1.283     +14.851    +0.718    +21.331     +0.565
u_lane3  bin    +35.548     +1.791     +13.087    +1.078    +21.507     +0.610
u_lane3  wr     +35.836     +2.434     +13.353    +1.631    +22.339     +0.655
u_lane3  blk    +35.189     +1.373     +13.349    +0.795    +21.686     +0.522
u_lane3  rd     +35.572     +1.671     +13.239    +0.964    +22.057     +0.510
u_lane3  done   +35.656     +1.951     +13.305    +1.259    +21.978     +0.476
u_lane3  pkt    +36.141     +1.587     +13.356    +0.864    +21.478     +0.371
u_lane3  scan   +16.832     +1.352     +2.493     +0.807    +14.192     +0.429
u_lane3  rst_n  +36.192     +1.284     +14.863    +0.710    +21.324     +0.573
=======  =====  ==========  =========  =========  ========  ==========  =========

Scan shift, fast corner: worst slack through each port group and each side's
margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +38.255     +0.537     +14.916    +0.203    +22.896     +0.206
u_lane0  wr     +38.537     +0.619     +15.230    +0.304    +23.290     +0.199
u_lane0  blk    +38.448     +0.516     +15.191    +0.243    +22.983     +0.238
u_lane0  rd     +38.219     +0.462     +14.816    +0.234    +23.134     +0.147
u_lane0  done   +38.462     +0.535     +15.180    +0.288    +23.202     +0.140
u_lane0  pkt    +37.857     +0.467     +14.970    +0.335    +22.873     +0.110
u_lane0  scan   +18.847     +0.515     +3.366     +0.273    +15.312     +0.220
u_lane0  rst_n  +38.447     +0.429     +15.593    +0.172    +22.853     +0.257
u_lane1  bin    +38.470     +0.514     +15.115    +0.166    +22.891     +0.202
u_lane1  wr     +38.549     +0.609     +15.217    +0.304    +23.296     +0.209
u_lane1  blk    +38.248     +0.701     +14.906    +0.372    +23.001     +0.174
u_lane1  rd     +38.335     +0.556     +14.889    +0.262    +23.112     +0.142
u_lane1  done   +38.372     +0.528     +15.002    +0.375    +23.218     +0.133
u_lane1  pkt    +37.899     +0.492     +15.019    +0.341    +22.863     +0.109
u_lane1  scan   +18.829     +0.539     +3.378     +0.299    +15.298     +0.230
u_lane1  rst_n  +38.420     +0.449     +15.571    +0.187    +22.846     +0.262
u_lane2  bin    +37.890     +0.703     +14.883    +0.413    +22.891     +0.186
u_lane2  wr     +38.129     +0.774     +14.796    +0.462    +23.217     +0.207
u_lane2  blk    +38.150     +0.689     +14.929    +0.421    +22.977     +0.182
u_lane2  rd     +38.328     +0.508     +14.958    +0.347    +23.100     +0.150
u_lane2  done   +38.341     +0.658     +14.985    +0.408    +23.221     +0.132
u_lane2  pkt    +38.233     +0.678     +14.990    +0.383    +22.884     +0.110
u_lane2  scan   +18.722     +0.468     +3.225     +0.166    +15.251     +0.191
u_lane2  rst_n  +38.195     +0.638     +15.344    +0.384    +22.850     +0.254
u_lane3  bin    +38.159     +0.709     +14.874    +0.388    +22.862     +0.268
u_lane3  wr     +38.178     +0.766     +14.868    +0.504    +23.266     +0.195
u_lane3  blk    +37.986     +0.607     +14.885    +0.344    +23.012     +0.189
u_lane3  rd     +38.293     +0.460     +15.004    +0.308    +23.100     +0.152
u_lane3  done   +38.300     +0.627     +15.005    +0.465    +23.187     +0.135
u_lane3  pkt    +38.229     +0.683     +15.025    +0.379    +22.876     +0.101
u_lane3  scan   +18.809     +0.428     +3.298     +0.169    +15.230     +0.257
u_lane3  rst_n  +38.285     +0.564     +15.433    +0.307    +22.850     +0.257
=======  =====  ==========  =========  =========  ========  ==========  =========

Worst margin of each side over the four lanes and the four runs (ns):

=====  =====  ========  ====================================  =========  =================================
group  check  top side  where                                 lane side  where
=====  =====  ========  ====================================  =========  =================================
bin    setup  +0.286    u_lane3/bin_magnitude[18], func slow  +1.449     u_lane3/bin_valid, func slow
bin    hold   +0.166    u_lane1/bin_valid, func fast          +0.186     u_lane2/bin_ready, func fast
wr     setup  +0.381    u_lane2/wr_data[53], func slow        +2.112     u_lane2/wr_valid, func slow
wr     hold   +0.304    u_lane0/wr_ready, func fast           +0.195     u_lane3/wr_data[49], func fast
blk    setup  +0.520    u_lane2/blk_ready, func slow          +1.511     u_lane2/blk_valid, func slow
blk    hold   +0.243    u_lane0/blk_state[57], func fast      +0.174     u_lane1/blk_ready, func fast
rd     setup  +0.414    u_lane2/rd_bank[0], func slow         +1.992     u_lane2/rd_ready, func slow
rd     hold   +0.234    u_lane0/rd_data_valid, func fast      +0.142     u_lane1/rd_valid, func fast
done   setup  +0.348    u_lane2/done_state[38], func slow     +1.920     u_lane3/done_state[33], func slow
done   hold   +0.288    u_lane0/done_ready, func fast         +0.132     u_lane2/done_state[61], func fast
pkt    setup  +0.403    u_lane2/pkt_data[21], func slow       +1.382     u_lane1/pkt_ready, func slow
pkt    hold   +0.335    u_lane0/pkt_context[6], func fast     +0.101     u_lane3/pkt_data[17], func fast
scan   setup  +0.563    u_lane2/scan_out[3], func slow        +1.763     u_lane3/scan_out[3], func slow
scan   hold   +0.166    u_lane2/scan_out[2], func fast        +0.105     u_lane0/scan_in[2], func fast
rst_n  setup  +1.711    u_lane2/rst_n, func slow              +1.592     u_lane1/rst_n, func slow
rst_n  hold   +0.172    u_lane0/rst_n, func fast              +0.254     u_lane2/rst_n, func fast
=====  =====  ========  ====================================  =========  =================================
