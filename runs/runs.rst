Runs
====

Every run is at 1.111 ns with the SS Liberty for setup, 5% OCV and 33 ps of
setup uncertainty, and 4 threads (detailed routing 12). Slack of route3 and
route4 is the ECO stage's reading of its extracted wires. The cts3 and grt3 rows
are the flow's stages of the fourth whole run, which a local run gave alike. The eco rows are sign-off's
figures on the final database (eco7 is the seventh whole run, whose database is bit for bit the fifth's),
and late7 is sign-off's figures on the late change's ECO database of the same run, whose placed-cell count is sign-off's own
and lower than the flow's count of the same cells. Rows ending in 11 are release 1.1's: cts11 is the tree stage of its
trials, and the rows ending in 11a to 11e its first to fifth builds, 11r its release run, whose route rows give the ECO stage's reading
of the extracted routed wires and whose eco rows give sign-off's figures. Rows ending in 12 are release 1.2's in the same way,
12a and 12b its two development builds, whose final rows are the flow's final stage, one corner a session, and 12r its release run,
whose database is bit for bit 12b's. Rows ending in 13 are release 1.3's: 13a its development build, of the first version of
the new read order, and 13r its release run. Rows ending in 14 are release 1.4's: 14a the first version of the log write
buffer, 14b the second, whose stages the run 14r continued from. Slack before the clock
tree is with ideal
clocks. Cell area is from the standard-cell Liberty, so areas are estimates
that rest on the abstract SRAM models for the macros.

========  ===============  ======  =========  =========  ==========  ========  =====  ===========================  ==============
run       stage reached    WNS ps  TNS ps     hold ps    overflow    DRC       cells  utilization                  record
========  ===============  ======  =========  =========  ==========  ========  =====  ===========================  ==============
synth32   synthesis        n/a     n/a        n/a        n/a         n/a       31554  n/a                          synth_count
grt32     global route     -7.8    not kept   not kept   0           not run   39254  50.6% (core 226 x 170 um)    place_trial
place48   placement        +4.8    0          +22.4      not run     not run   44135  52.5% (core 229.5 x 172 um)  place_trial
place48b  placement        +52.2   0          +22.4      not run     not run   43309  52.4% (core 229.5 x 172 um)  rtl_paths
cts1      clock tree       +43.2   0          -2.3 (FF)  not run     not run   50373  54.4%                        cts
grt1      global route     +9.8    0          -2.9 (FF)  0           not run   50770  54.5%                        route_first
route1    detailed route   n/a     n/a        n/a        0           12        50770  54.5%                        route_first
route2    detailed route   n/a     n/a        n/a        0           12        50770  54.5%                        route_first
place3    placement        +20.6   0          +22.5      not run     not run   43335  52.4%                        cts
cts2      clock tree       +2.9    0          -1.6 (FF)  not run     not run   48069  54.2%                        cts
grt2      global route     -1.3    -1.3       -1.4 (FF)  0           not run   48320  54.2%                        cts
route3    detailed route   +20.6   0          -6.5 (FF)  0           0         48320  54.2%                        route_second
eco1      ECO, signoff     +21.5   0          +6.2 (FF)  n/a         0         43371  54.6%                        signoff_whole
eco2      ECO, signoff     +11.8   0          -13.7 FF   n/a         0         43392  54.7%                        signoff_whole
eco3      ECO, signoff     +21.1   0          +2.5 (FF)  n/a         0         43374  54.6%                        signoff_whole
cts3      clock tree       +30.4   0          +1.3 (FF)  not run     not run   47826  54.1%                        cts_third
grt3      global route     -2.1    -2.1       +0.7 (FF)  0           not run   48110  54.2%                        cts_third
route4    detailed route   +20.1   0          -6.9 (FF)  0           0         48110  54.2%                        signoff_whole
eco4      ECO, signoff     +28.0   0          +4.3 (FF)  n/a         0         42504  54.4%                        signoff_whole
eco5      ECO, signoff     +24.5   0          +4.6 (FF)  n/a         0         43148  54.6%                        signoff_whole
eco7      ECO, signoff     +24.5   0          +4.6 (FF)  n/a         0         43148  54.6%                        signoff_whole
late7     late, signoff    +3.7    0          +4.1 (FF)  n/a         0         43352  54.6%                        late_eco
cts11     clock tree       +31.9   0          -2.0 (FF)  not run     not run   45283  53.0%                        cts_fourth
cts11a    clock tree       +31.9   0          -2.0 (FF)  not run     not run   45283  53.0%                        release11_build
grt11a    global route     +12.2   0          -8.6 (FF)  0           not run   45563  53.1%                        release11_build
route11a  detailed route   +47.3   0          -14.8 FF   0           0         45563  53.1%                        release11_build
eco11a    ECO, signoff     +47.1   0          +8.0 (FF)  n/a         0         39668  53.2%                        release11_build
cts11b    clock tree       +23.6   0          -3.8 (FF)  not run     not run   45367  53.0%                        release11_build
grt11b    global route     +0.7    0          -7.9 (FF)  0           not run   45454  53.0%                        release11_build
route11b  detailed route   +30.2   0          -28.7 FF   0           0         45454  53.0%                        release11_build
eco11b    ECO, signoff     +30.2   0          +8.0 (FF)  n/a         0         39441  53.2%                        release11_build
cts11c    clock tree       +24.2   0          -3.9 (FF)  not run     not run   n/a    n/a                          release11_build
grt11c    global route     -5.4    n/a        -8.4 (FF)  0           not run   45484  n/a                          release11_build
route11c  detailed route   +39.5   0          -6.1 FF    0           0         45484  n/a                          release11_build
eco11c    ECO, signoff     +38.8   0          +5.8 (FF)  n/a         0         39400  53.2%                        release11_build
cts11d    clock tree       +24.1   0          -5.3 (FF)  not run     not run   45414  53.0%                        release11_build
grt11d    global route     +6.9    0          -5.1 (FF)  0           not run   45470  53.0%                        release11_build
route11d  detailed route   +49.2   0          -16.1 FF   0           0         45470  53.0%                        release11_build
eco11d    ECO, signoff     +49.1   0          +7.3 (FF)  n/a         0         39407  53.2%                        release11_build
cts11e    clock tree       +33.0   0          -4.7 (FF)  not run     not run   45151  53.0%                        release11_build
grt11e    global route     -2.7    n/a        -2.7 (FF)  0           not run   45178  53.0%                        release11_build
route11e  detailed route   +38.9   0          -19.4 FF   0           0         45178  53.0%                        release11_build
eco11e    ECO, signoff     +39.0   0          +7.9 (FF)  n/a         0         38890  53.0%                        release11_build
cts11r    clock tree       +44.6   0          +1.2 (FF)  not run     not run   45201  53.0%                        release11_signoff
grt11r    global route     +13.6   0          +0.2 (FF)  0           not run   45228  53.0%                        release11_signoff
route11r  detailed route   +35.5   0          -7.0 FF    0           0         45228  53.0%                        release11_signoff
eco11r    ECO, signoff     +35.2   0          +8.0 (FF)  n/a         0         38870  53.0%                        release11_signoff
late11r   late change      +35.3   0          +8.0 (FF)  n/a         0         39083  53.1%                        release11_signoff
cts12a    clock tree       +28.0   0          +2.3 (FF)  not run     not run   45405  53.0%                        release12_build
grt12a    global route     -22.2   n/a        -7.5 (FF)  0           not run   45434  53.0%                        release12_build
route12a  detailed route   -11.2   n/a        -5.4 FF    0           0         45434  53.0%                        release12_build
final12a  final, flow      +7.4    0          +8.1 (FF)  n/a         0         n/a    n/a                          release12_build
cts12b    clock tree       +32.1   0          -2.7 (FF)  not run     not run   45001  52.9%                        release12_build
grt12b    global route     +8.3    0          -4.3 (FF)  0           not run   45039  52.9%                        release12_build
route12b  detailed route   +26.3   0          -4.7 FF    0           0         45039  52.9%                        release12_build
final12b  final, flow      +26.4   0          +8.1 (FF)  n/a         0         n/a    n/a                          release12_build
cts12r    clock tree       +32.1   0          -2.7 (FF)  not run     not run   45001  52.9%                        release12_signoff
grt12r    global route     +8.3    0          -4.3 (FF)  0           not run   45039  52.9%                        release12_signoff
route12r  detailed route   +26.3   0          -4.7 FF    0           0         45039  52.9%                        release12_signoff
eco12r    ECO, signoff     +26.4   0          +8.1 (FF)  n/a         0         38690  52.97%                       release12_signoff
late12r   late change      +26.4   0          +8.1 (FF)  n/a         0         38888  53.03%                       release12_signoff
cts13a    clock tree       +19.7   0          +3.1 (FF)  not run     not run   45019  53.0%                        release13_build
grt13a    global route     +7.8    0          +2.7 (FF)  0           not run   45099  53.0%                        release13_build
route13a  detailed route   +23.7   0          -5.7 FF    0           0         45099  53.0%                        release13_build
final13a  final, flow      +23.7   0          +8.0 (FF)  n/a         0         n/a    n/a                          release13_build
cts13r    clock tree       +23.3   0          -2.2 (FF)  not run     not run   44645  52.8%                        release13_signoff
grt13r    global route     +2.9    0          +0.7 (FF)  0           not run   44697  52.9%                        release13_signoff
route13r  detailed route   -2.8    n/a        -5.7 FF    0           0         44697  52.9%                        release13_signoff
eco13r    ECO, signoff     +8.0    0          +8.0 (FF)  n/a         0         38279  52.89%                       release13_signoff
late13r   late change      +8.0    0          +8.0 (FF)  n/a         0         38474  52.95%                       release13_signoff
grt14a    global route     -7.1    not kept   +2.1 (FF)  0           not run   45505  53.1%                        release14_build
cts14b    clock tree       +20.6   0          +3.1 (FF)  not run     not run   45178  53.0%                        release14_build
grt14b    global route     -12.6   not kept   +1.5 (FF)  0           not run   45252  53.0%                        release14_build
route14b  detailed route   +22.0   n/a        -8.9 FF    0           0         45252  53.0%                        release14_build
eco14r    ECO, signoff     +21.8   0          +7.6 (FF)  n/a         0         38871  53.09%                       release14_signoff
late14r   late change      -0.7    -0.7       +7.6 (FF)  n/a         0         39074  53.15%                       release14_signoff
========  ===============  ======  =========  =========  ==========  ========  =====  ===========================  ==============
