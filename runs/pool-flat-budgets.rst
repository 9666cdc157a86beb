.. Made by scripts/budget_table.py from
   flat_budgets_func_slow.csv, flat_budgets_func_fast.csv, flat_budgets_shift_slow.csv, flat_budgets_shift_fast.csv

Mean clock arrival at each lane's registers, and at its ``clk`` pin in
parentheses (ns):

=======  =============  =============  =============  =============
lane     func slow      func fast      shift slow     shift fast
=======  =============  =============  =============  =============
u_lane0  1.555 (0.768)  0.675 (0.334)  1.555 (0.768)  0.675 (0.334)
u_lane1  1.549 (0.762)  0.670 (0.328)  1.549 (0.762)  0.670 (0.328)
u_lane2  1.552 (0.775)  0.709 (0.369)  1.552 (0.775)  0.709 (0.369)
u_lane3  1.579 (0.786)  0.710 (0.365)  1.579 (0.786)  0.710 (0.365)
=======  =============  =============  =============  =============

Functional mode, slow corner: worst slack through each port group and each
side's margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +3.281      +1.238     +0.685     +0.516    +1.618      +0.591
u_lane0  wr     +4.219      +1.261     +1.797     +0.567    +2.283      +0.693
u_lane0  blk    +3.639      +1.224     +1.299     +0.531    +1.650      +0.551
u_lane0  rd     +3.536      +1.159     +0.860     +0.510    +2.091      +0.446
u_lane0  done   +3.994      +1.236     +1.674     +0.673    +2.054      +0.460
u_lane0  pkt    +2.735      +1.702     +0.819     +1.034    +1.480      +0.355
u_lane0  scan   +2.821      +1.034     +0.875     +0.699    +1.835      +0.336
u_lane0  rst_n  +3.542      +1.217     +1.901     +0.557    +1.642      +0.660
u_lane1  bin    +3.601      +1.189     +1.011     +0.475    +1.622      +0.615
u_lane1  wr     +3.933      +1.465     +1.526     +0.737    +2.327      +0.717
u_lane1  blk    +3.672      +1.206     +0.937     +0.502    +1.784      +0.573
u_lane1  rd     +3.582      +1.230     +0.875     +0.489    +2.056      +0.464
u_lane1  done   +3.927      +1.089     +1.227     +0.577    +2.155      +0.479
u_lane1  pkt    +2.779      +1.731     +0.770     +1.132    +1.443      +0.421
u_lane1  scan   +3.000      +0.761     +0.870     +0.455    +2.129      +0.306
u_lane1  rst_n  +3.672      +1.107     +2.083     +0.401    +1.589      +0.706
u_lane2  bin    +2.381      +1.475     +0.634     +0.694    +1.552      +0.655
u_lane2  wr     +3.476      +1.404     +0.937     +0.669    +2.062      +0.724
u_lane2  blk    +3.541      +1.218     +1.098     +0.465    +1.666      +0.574
u_lane2  rd     +3.700      +1.235     +1.054     +0.634    +2.028      +0.439
u_lane2  done   +4.025      +1.298     +1.798     +0.654    +2.127      +0.441
u_lane2  pkt    +3.793      +1.041     +2.078     +0.615    +1.608      +0.352
u_lane2  scan   +2.979      +1.122     +1.127     +0.679    +1.789      +0.322
u_lane2  rst_n  +3.584      +1.260     +1.898     +0.552    +1.664      +0.685
u_lane3  bin    +2.851      +1.624     +0.635     +0.790    +1.460      +0.605
u_lane3  wr     +3.530      +1.405     +1.256     +0.625    +2.152      +0.682
u_lane3  blk    +3.124      +1.223     +0.916     +0.565    +1.795      +0.557
u_lane3  rd     +3.646      +1.250     +1.048     +0.659    +2.050      +0.425
u_lane3  done   +3.724      +1.101     +1.371     +0.582    +2.011      +0.466
u_lane3  pkt    +3.879      +1.018     +1.845     +0.513    +1.571      +0.332
u_lane3  scan   +2.794      +1.023     +1.031     +0.668    +1.763      +0.311
u_lane3  rst_n  +3.549      +1.242     +1.987     +0.473    +1.561      +0.769
=======  =====  ==========  =========  =========  ========  ==========  =========

Functional mode, fast corner: worst slack through each port group and each
side's margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +5.490      +0.442     +2.190     +0.137    +2.887      +0.174
u_lane0  wr     +5.912      +0.422     +2.648     +0.212    +3.208      +0.210
u_lane0  blk    +5.694      +0.445     +2.488     +0.149    +2.955      +0.249
u_lane0  rd     +5.680      +0.391     +2.309     +0.130    +3.073      +0.128
u_lane0  done   +5.823      +0.421     +2.595     +0.214    +3.097      +0.120
u_lane0  pkt    +5.317      +0.543     +2.344     +0.348    +2.848      +0.099
u_lane0  scan   +4.538      +0.474     +1.674     +0.260    +2.821      +0.107
u_lane0  rst_n  +5.626      +0.432     +2.479     +0.145    +3.147      +0.287
u_lane1  bin    +5.618      +0.421     +2.316     +0.122    +2.888      +0.191
u_lane1  wr     +5.867      +0.478     +2.604     +0.256    +3.222      +0.218
u_lane1  blk    +5.723      +0.406     +2.355     +0.115    +2.991      +0.196
u_lane1  rd     +5.702      +0.401     +2.323     +0.119    +3.065      +0.135
u_lane1  done   +5.852      +0.381     +2.495     +0.212    +3.127      +0.130
u_lane1  pkt    +5.350      +0.576     +2.349     +0.392    +2.832      +0.120
u_lane1  scan   +4.584      +0.388     +1.676     +0.241    +2.908      +0.100
u_lane1  rst_n  +5.673      +0.391     +2.542     +0.092    +3.131      +0.300
u_lane2  bin    +5.226      +0.502     +2.227     +0.274    +2.866      +0.228
u_lane2  wr     +5.611      +0.497     +2.314     +0.278    +3.139      +0.217
u_lane2  blk    +5.672      +0.426     +2.442     +0.102    +2.964      +0.168
u_lane2  rd     +5.794      +0.427     +2.427     +0.158    +3.061      +0.123
u_lane2  done   +5.838      +0.439     +2.634     +0.174    +3.139      +0.110
u_lane2  pkt    +5.696      +0.366     +2.761     +0.153    +2.888      +0.096
u_lane2  scan   +4.529      +0.533     +1.722     +0.276    +2.779      +0.116
u_lane2  rst_n  +5.649      +0.443     +2.480     +0.133    +3.157      +0.298
u_lane3  bin    +5.389      +0.566     +2.245     +0.270    +2.836      +0.249
u_lane3  wr     +5.673      +0.482     +2.505     +0.244    +3.168      +0.205
u_lane3  blk    +5.541      +0.436     +2.367     +0.133    +2.998      +0.194
u_lane3  rd     +5.704      +0.437     +2.409     +0.162    +3.067      +0.121
u_lane3  done   +5.772      +0.402     +2.534     +0.199    +3.117      +0.122
u_lane3  pkt    +5.740      +0.360     +2.661     +0.111    +2.880      +0.090
u_lane3  scan   +4.473      +0.503     +1.700     +0.262    +2.766      +0.114
u_lane3  rst_n  +5.657      +0.418     +2.530     +0.095    +3.127      +0.323
=======  =====  ==========  =========  =========  ========  ==========  =========

Scan shift, slow corner: worst slack through each port group and each side's
margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +36.139     +1.238     +13.485    +0.516    +21.676     +0.591
u_lane0  wr     +37.077     +1.261     +14.597    +0.567    +22.342     +0.693
u_lane0  blk    +36.497     +1.224     +14.099    +0.531    +21.708     +0.551
u_lane0  rd     +36.394     +1.160     +13.660    +0.510    +22.149     +0.446
u_lane0  done   +36.852     +1.236     +14.474    +0.673    +22.112     +0.460
u_lane0  pkt    +35.593     +1.702     +13.619    +1.034    +21.538     +0.355
u_lane0  scan   +17.107     +1.034     +2.732     +0.535    +14.264     +0.500
u_lane0  rst_n  +36.400     +1.217     +15.041    +0.557    +21.360     +0.660
u_lane1  bin    +36.458     +1.189     +13.810    +0.475    +21.680     +0.615
u_lane1  wr     +36.791     +1.465     +14.326    +0.737    +22.385     +0.717
u_lane1  blk    +36.530     +1.206     +13.737    +0.502    +21.842     +0.573
u_lane1  rd     +36.440     +1.230     +13.675    +0.489    +22.114     +0.464
u_lane1  done   +36.785     +1.089     +14.027    +0.577    +22.213     +0.479
u_lane1  pkt    +35.637     +1.731     +13.570    +1.132    +21.501     +0.421
u_lane1  scan   +17.286     +0.761     +2.727     +0.291    +14.559     +0.470
u_lane1  rst_n  +36.530     +1.107     +15.223    +0.401    +21.307     +0.706
u_lane2  bin    +35.239     +1.475     +13.433    +0.694    +21.610     +0.655
u_lane2  wr     +36.334     +1.404     +13.737    +0.669    +22.120     +0.724
u_lane2  blk    +36.399     +1.218     +13.898    +0.465    +21.724     +0.574
u_lane2  rd     +36.558     +1.235     +13.854    +0.634    +22.086     +0.439
u_lane2  done   +36.883     +1.298     +14.598    +0.654    +22.185     +0.441
u_lane2  pkt    +36.651     +1.041     +14.878    +0.615    +21.666     +0.352
u_lane2  scan   +17.265     +1.122     +2.984     +0.598    +14.218     +0.486
u_lane2  rst_n  +36.442     +1.260     +15.038    +0.552    +21.382     +0.685
u_lane3  bin    +35.709     +1.624     +13.435    +0.790    +21.518     +0.605
u_lane3  wr     +36.388     +1.405     +14.056    +0.625    +22.210     +0.682
u_lane3  blk    +35.982     +1.222     +13.716    +0.565    +21.853     +0.557
u_lane3  rd     +36.504     +1.250     +13.848    +0.659    +22.108     +0.425
u_lane3  done   +36.582     +1.101     +14.171    +0.582    +22.069     +0.466
u_lane3  pkt    +36.737     +1.018     +14.645    +0.513    +21.629     +0.332
u_lane3  scan   +17.080     +1.023     +2.888     +0.536    +14.192     +0.475
u_lane3  rst_n  +36.407     +1.242     +15.127    +0.473    +21.279     +0.769
=======  =====  ==========  =========  =========  ========  ==========  =========

Scan shift, fast corner: worst slack through each port group and each side's
margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +38.348     +0.442     +14.990    +0.137    +22.945     +0.174
u_lane0  wr     +38.770     +0.422     +15.448    +0.212    +23.266     +0.210
u_lane0  blk    +38.552     +0.445     +15.288    +0.149    +23.013     +0.249
u_lane0  rd     +38.538     +0.391     +15.109    +0.130    +23.131     +0.128
u_lane0  done   +38.681     +0.421     +15.395    +0.214    +23.155     +0.120
u_lane0  pkt    +38.175     +0.543     +15.144    +0.348    +22.906     +0.099
u_lane0  scan   +18.824     +0.474     +3.531     +0.203    +15.250     +0.204
u_lane0  rst_n  +38.484     +0.432     +15.619    +0.145    +22.865     +0.287
u_lane1  bin    +38.476     +0.421     +15.116    +0.122    +22.946     +0.191
u_lane1  wr     +38.725     +0.478     +15.404    +0.256    +23.280     +0.218
u_lane1  blk    +38.581     +0.406     +15.155    +0.115    +23.049     +0.196
u_lane1  rd     +38.560     +0.401     +15.123    +0.119    +23.123     +0.135
u_lane1  done   +38.710     +0.381     +15.295    +0.212    +23.185     +0.130
u_lane1  pkt    +38.208     +0.576     +15.149    +0.392    +22.890     +0.120
u_lane1  scan   +18.870     +0.388     +3.533     +0.124    +15.337     +0.198
u_lane1  rst_n  +38.531     +0.391     +15.682    +0.092    +22.849     +0.300
u_lane2  bin    +38.084     +0.502     +15.027    +0.274    +22.924     +0.228
u_lane2  wr     +38.469     +0.497     +15.114    +0.278    +23.197     +0.217
u_lane2  blk    +38.530     +0.426     +15.242    +0.102    +23.022     +0.168
u_lane2  rd     +38.652     +0.427     +15.227    +0.158    +23.119     +0.123
u_lane2  done   +38.696     +0.439     +15.434    +0.174    +23.197     +0.110
u_lane2  pkt    +38.554     +0.366     +15.561    +0.153    +22.946     +0.096
u_lane2  scan   +18.815     +0.533     +3.579     +0.250    +15.208     +0.234
u_lane2  rst_n  +38.507     +0.443     +15.620    +0.133    +22.875     +0.298
u_lane3  bin    +38.247     +0.566     +15.045    +0.270    +22.894     +0.249
u_lane3  wr     +38.531     +0.482     +15.305    +0.244    +23.226     +0.205
u_lane3  blk    +38.399     +0.436     +15.167    +0.133    +23.056     +0.194
u_lane3  rd     +38.562     +0.437     +15.209    +0.162    +23.125     +0.121
u_lane3  done   +38.630     +0.402     +15.334    +0.199    +23.175     +0.121
u_lane3  pkt    +38.598     +0.360     +15.461    +0.111    +22.938     +0.090
u_lane3  scan   +18.759     +0.503     +3.557     +0.222    +15.195     +0.273
u_lane3  rst_n  +38.515     +0.418     +15.670    +0.095    +22.845     +0.323
=======  =====  ==========  =========  =========  ========  ==========  =========

Worst margin of each side over the four lanes and the four runs (ns):

=====  =====  ========  ====================================  =========  ==================================
group  check  top side  where                                 lane side  where
=====  =====  ========  ====================================  =========  ==================================
bin    setup  +0.634    u_lane2/bin_magnitude[27], func slow  +1.460     u_lane3/bin_valid, func slow
bin    hold   +0.122    u_lane1/bin_header, func fast         +0.174     u_lane0/bin_ready, func fast
wr     setup  +0.937    u_lane2/wr_ready, func slow           +2.062     u_lane2/wr_valid, func slow
wr     hold   +0.212    u_lane0/wr_data[58], func fast        +0.205     u_lane3/wr_data[52], func fast
blk    setup  +0.916    u_lane3/blk_context[6], func slow     +1.650     u_lane0/blk_valid, func slow
blk    hold   +0.102    u_lane2/blk_state[40], func fast      +0.168     u_lane2/blk_ready, func fast
rd     setup  +0.860    u_lane0/rd_data[6], func slow         +2.028     u_lane2/rd_ready, func slow
rd     hold   +0.119    u_lane1/rd_data_valid, func fast      +0.121     u_lane3/rd_valid, func fast
done   setup  +1.227    u_lane1/done_state[21], func slow     +2.011     u_lane3/done_context[5], func slow
done   hold   +0.174    u_lane2/done_ready, func fast         +0.110     u_lane2/done_state[43], func fast
pkt    setup  +0.770    u_lane1/pkt_data[11], func slow       +1.443     u_lane1/pkt_ready, func slow
pkt    hold   +0.111    u_lane3/pkt_ready, func fast          +0.090     u_lane3/pkt_data[20], func fast
scan   setup  +0.870    u_lane1/scan_out[0], func slow        +1.763     u_lane3/scan_out[1], func slow
scan   hold   +0.124    u_lane1/scan_in[3], shift fast        +0.100     u_lane1/scan_in[3], func fast
rst_n  setup  +1.898    u_lane2/rst_n, func slow              +1.561     u_lane3/rst_n, func slow
rst_n  hold   +0.092    u_lane1/rst_n, func fast              +0.287     u_lane0/rst_n, func fast
=====  =====  ========  ====================================  =========  ==================================
