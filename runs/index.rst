Run table
===  =======  =====================  ========  ========  ==========  ========  ==========  ==========  ================================
Run  Commit   Stage reached          WNS (ps)  TNS (ns)  Hold (ps)   Overflow  DRC         Area (um2)  Record
===  =======  =====================  ========  ========  ==========  ========  ==========  ==========  ================================
001  c963917  synthesis, ENTRIES 12  --        --        --          --        --          11,253      001_trial_synthesis.rst
001  c963917  synthesis, ENTRIES 10  --        --        --          --        --          10,097      001_trial_synthesis.rst
002  a1f2b03  placement, ENTRIES 12  -20.4     --        --          --        --          12,948      002_trial_placement.rst
002  c963917  placement, ENTRIES 10  +49.6     0.0       --          --        --          11,593      002_trial_placement.rst
003  3bef4ce  placement              +16.7     0.0       --          --        --          11,604      003_placement_and_clock_tree.rst
003  3bef4ce  clock tree             -33.4     -0.03     -24.4       --        --          13,183      003_placement_and_clock_tree.rst
004  3bef4ce  global routing         -99.6     -0.30     -30.3       0         --          13,183      004_global_route.rst
005  3bef4ce  detailed routing, GDS  -113.3    -0.29     -40.1 (FF)  0         0 (router)  --          005_detailed_route.rst
006  3f51766  placement              +33.5     0.0       --          --        --          11,742      006_full_pass.rst
006  3f51766  clock tree             +5.2      0.0       -3.8        --        --          --          006_full_pass.rst
006  3f51766  global routing         -20.9     -0.11     -16.3 (FF)  47        --          13,655      006_full_pass.rst
006  3f51766  detailed routing, GDS  -32.9     -0.18     -16.2 (FF)  0         0 (router)  13,655      006_full_pass.rst
006  4706f73  ECO, sign-off          +7.2      0.0       -16.2 (FF)  --        pass        13,655      006_full_pass.rst
007  d8a9893  ECO route, GDS         +5.8      0.0       -2.6 (FF)   --        0 (router)  13,712      007_eco_closure.rst
007  d8a9893  ECO, sign-off          +6.9      0.0       -4.9 shift  --        pass        13,712      007_eco_closure.rst
008  trial    tree, t5               +18.2     --        +4.6        --        --          --          008_tree_trials.rst
008  c936f94  global routing, t6     +20.6     --        +5.0        0         --          --          008_tree_trials.rst
009  c936f94  placement              +9.9      0.0       --          --        --          11,735      009_clean_closure.rst
009  02f36f5  clock tree             +12.4     0.0       +5.0        --        --          --          009_clean_closure.rst
009  02f36f5  global routing         +18.2     0.0       -0.8 (FF)   0         --          12,788      009_clean_closure.rst
009  02f36f5  detailed routing, GDS  -2.9      -0.00     -9.1 (FF)   0         0 (router)  12,788      009_clean_closure.rst
009  9e703e0  ECO route              --        --        --          --        DRT-1231    --          009_clean_closure.rst
009  02f36f5  sign-off, before ECO   -2.9      -0.00     -9.1 (FF)   --        pass        12,788      009_clean_closure.rst
010  0c14c73  global routing         +21.8     0.0       +5.1 (FF)   0         --          12,822      010_clean_signoff.rst
010  0c14c73  detailed routing, GDS  -14.4     -0.04     met (FF)    0         0 (router)  12,822      010_clean_signoff.rst
010  3597063  ECO, sign-off          +9.6      0.0       +2.4 (FF)   --        pass        12,822      010_clean_signoff.rst
011  3597063  kit ECO, edits, est.   -6.5      --        0.0         --        --          --          011_kit_eco.rst
011  3597063  kit ECO, route         --        --        --          --        stopped     --          011_kit_eco.rst
011  5101d02  kit ECO, route         --        --        --          --        stopped     --          011_kit_eco.rst
012  7487e0b  kit ECO, swaps, extr.  +5.5      0.0       0.0         --        --          --          012_kit_eco_signoff.rst
012  7487e0b  kit ECO, sign-off      +5.5      0.0       +2.1 (FF)   --        pass        12,822      012_kit_eco_signoff.rst
013  7487e0b  rebuild, route         +0.1      0.0       -2.2 (FF)   0         0 (router)  12,821      013_release.rst
013  20cd563  release run, dpr       +9.6      0.0       +2.4 (FF)   --        pass        12,822      013_release.rst
013  20cd563  release run, dpr_eco   +5.5      0.0       +2.1 (FF)   --        pass        12,822      013_release.rst
014  050b3ff  placement              +10.8     0.0       --          --        --          11,735      014_release.rst
014  050b3ff  clock tree             +20.1     0.0       +3.9        --        --          --          014_release.rst
014  050b3ff  global routing         +21.7     0.0       +5.0 (FF)   0         --          12,853      014_release.rst
014  050b3ff  detailed routing, GDS  -5.8      -0.01     met (FF)    0         0 (router)  12,853      014_release.rst
014  050b3ff  ECO route              --        --        --          --        DRT-1231    --          014_release.rst
014  b7562ba  ECO, sign-off          +8.0      0.0       +2.2 (FF)   --        pass        12,853      014_release.rst
014  b7562ba  kit ECO, route         --        --        --          --        stopped     --          014_release.rst
015  778b6b9  kit ECO, route, kept   --        --        --          --        DRT-1231    --          015_kit_eco_route.rst
015  584b154  kit ECO, all rerouted  +5.0      0.0       +1.3 (FF)   --        0 (router)  12,854      015_kit_eco_route.rst
015  584b154  kit ECO, sign-off      --        --        --          --        slew fail   12,854      015_kit_eco_route.rst
015  acc2b72  kit ECO, all rerouted  +5.6      0.0       +1.0 (FF)   --        0 (router)  12,854      015_kit_eco_route.rst
015  36f7915  kit ECO, sign-off      +5.6      0.0       +0.95 (FF)  --        pass        12,854      015_kit_eco_route.rst
016  a6a42ea  kit ECO, all rerouted  +5.6      0.0       +0.95 (FF)  --        0 (router)  12,854      016_release.rst
016  a6a42ea  release run, dpr       +8.0      0.0       +2.2 (FF)   --        pass        12,853      016_release.rst
016  a6a42ea  release run, dpr_eco   +5.6      0.0       +0.95 (FF)  --        pass        12,854      016_release.rst
017  a6a42ea  net13352 estimates     --        --        --          --        --          --          017_net_estimate.rst
018  b1deffa  placement              +11.3     0.0       --          --        --          11,735      018_release_1_1.rst
018  b1deffa  global routing         +18.8     0.0       +4.3 (FF)   0         --          12,857      018_release_1_1.rst
018  059d30e  ECO, sign-off          +5.2      0.0       +0.35 (FF)  --        pass        12,857      018_release_1_1.rst
018  059d30e  kit ECO, wires kept    +5.8      0.0       -0.3 (FF)   --        0 (router)  12,859      018_release_1_1.rst
018  059d30e  kit ECO, sign-off      +5.8      0.0       -0.29 (FF)  --        hold fail   12,859      018_release_1_1.rst
018  1a8ede6  ECO trial, hold cells  --        --        --          --        0 (router)  --          018_release_1_1.rst
019  db68fcb  detailed routing, GDS  -12.5     --        --          0         0 (router)  12,857      019_release_1_1_record.rst
019  18e9dfa  ECO, sign-off          +5.3      0.0       +2.16 (FF)  --        pass        12,858      019_release_1_1_record.rst
019  18e9dfa  kit ECO, sign-off      +5.1      0.0       +2.17 (FF)  --        pass        12,858      019_release_1_1_record.rst
020  356a55e  detailed routing, GDS  -12.5     --        --          0         0 (router)  12,857      020_release_1_1.rst
020  356a55e  release run, dpr       +5.3      0.0       +2.16 (FF)  --        pass        12,858      020_release_1_1.rst
020  356a55e  release run, dpr_eco   +5.1      0.0       +2.17 (FF)  --        pass        12,858      020_release_1_1.rst
021  ffa925f  clock tree             +2.6      --        +3.9        --        --          --          021_port_skew.rst
021  ffa925f  global routing         +20.0     0.0       +3.5 (FF)   0         --          12,810      021_port_skew.rst
021  ffa925f  detailed routing, GDS  -1.1      -0.00     --          0         0 (router)  12,810      021_port_skew.rst
021  1c33bad  release sign-off, dpr  +7.0      0.0       +2.27 (FF)  --        pass        12,860      021_port_skew.rst
021  1c33bad  release, dpr_eco       +5.2      0.0       +2.39 (FF)  --        pass        12,860      021_port_skew.rst
===  =======  =====================  ========  ========  ==========  ========  ==========  ==========  ================================
