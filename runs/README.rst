====
Runs
====

Each row is one run of the flow at full size. Runs that decided something
have a record of their own.

========================= ========== ======== ========= ======= ========== ====== ========== ======================
Run                       Stage      WNS (ns) TNS (ns)  Hold    Overflow   DRC    Area (mm2) Record
========================= ========== ======== ========= ======= ========== ====== ========== ======================
synth_01                  synthesis  n/a      n/a       n/a     n/a        n/a    0.712      `synth_01.rst`_
place_01                  placement  -2.38    -277      n/a     42,011     n/a    0.928      `place_01.rst`_
place_02                  placement  +0.20    0         n/a     49,078     n/a    0.955      `place_02.rst`_
place_03                  placement  +0.08    0         n/a     106,069    n/a    0.958      `place_03.rst`_
synth_02                  synthesis  n/a      n/a       n/a     n/a        n/a    0.698      `place_03.rst`_
place_04                  placement  -0.65    -103      n/a     156,276    n/a    0.992      `place_03.rst`_
place_05                  placement  -0.81    -108      n/a     95,299     n/a    0.952      `place_03.rst`_
place_06                  placement  -0.04    -0.1      n/a     144,209    n/a    0.957      `place_03.rst`_
place_07                  placement  -0.08    -0.3      n/a     145,966    n/a    0.989      `place_03.rst`_
place_08                  placement  -2.38    -433      n/a     210,354    n/a    1.002      `place_03.rst`_
place_09                  placement  +0.10    0         n/a     51,002     n/a    0.924      `place_03.rst`_
cts_01                    clock tree -1.84    -377      +0.10   n/a        n/a    n/a        `cts_01.rst`_
cts_02                    clock tree -1.62    -341      +0.02   n/a        n/a    n/a        `cts_01.rst`_
cts_03                    clock tree stopped  stopped   n/a     n/a        n/a    n/a        `cts_01.rst`_
cts_04                    clock tree -1.65    -3.2      +0.10   n/a        n/a    n/a        `cts_01.rst`_
place_10                  placement  +0.17    0         n/a     27,238     n/a    0.926      `place_03.rst`_
route_01                  global rt. -4.05    -393      +0.01   30,851     n/a    n/a        `route_01.rst`_
place_11                  placement  +0.23    0         n/a     34,042     n/a    0.935      `place_03.rst`_
route_02                  global rt. -1.46    -196      -0.14   30,260     n/a    n/a        `route_01.rst`_
cts_05                    clock tree -0.27    -0.9      +0.10   n/a        n/a    n/a        `cts_01.rst`_
route_04                  global rt. -2.11    -523      -0.17   29,572     n/a    n/a        `route_01.rst`_
place_12                  placement  +0.09    0         n/a     80,811     n/a    0.982      `place_12.rst`_
place_13                  placement  +0.29    0         n/a     37,081     n/a    0.958      `place_12.rst`_
place_14                  placement  +0.16    0         n/a     38,226     n/a    0.948      `place_12.rst`_
synth_03                  synthesis  n/a      n/a       n/a     n/a        n/a    0.540      `place_12.rst`_
place_15                  placement  +0.20    0         n/a     15,388     n/a    0.736      `place_12.rst`_
place_16                  placement  +0.33    0         n/a     12,046     n/a    0.734      `place_12.rst`_
place_17                  placement  +0.34    0         n/a     3,563      n/a    0.725      `place_12.rst`_
cts_07                    clock tree +0.21    0         +0.10   n/a        n/a    n/a        `route_05.rst`_
route_05                  routed     -0.32    -13.5     +0.07   3,381      0      0.776      `route_05.rst`_
signoff_01                sign-off   -0.31    n/a       -0.14   n/a        15     0.776      `route_05.rst`_
place_18                  placement  +0.36    0         n/a     17,576     n/a    0.752      `route_05.rst`_
route_06                  global rt. -1.57    -125      -0.01   11,491     n/a    n/a        `route_05.rst`_
place_19                  placement  +0.29    0         n/a     8,422      n/a    0.741      `route_05.rst`_
place_20                  placement  +0.29    0         n/a     7,328      n/a    0.739      `route_05.rst`_
place_21                  placement  n/a      n/a       n/a     2,686      n/a    n/a        `route_05.rst`_
route_07                  routed     +0.03    0         +0.10   3,049      0      n/a        `route_05.rst`_
place_22                  placement  n/a      n/a       n/a     4,563      n/a    n/a        `route_08.rst`_
route_08                  routed     -1.49    -6.2      +0.12   5,051      0      n/a        `route_08.rst`_
place_23                  placement  +0.50    0         n/a     11,211     n/a    0.726      `route_08.rst`_
cts_08                    clock tree -0.43    -1.4      +0.10   n/a        n/a    n/a        `route_08.rst`_
route_09                  routed     +0.01    0         +0.11   11,517     0      n/a        `route_08.rst`_
signoff_02                sign-off   stopped  n/a       n/a     n/a        n/a    n/a        `route_08.rst`_
signoff_03                sign-off   +0.06    0         +0.11   n/a        0      0.765      `route_08.rst`_
route_10                  routed     -0.45    -1.4      -0.01   11,517     0      n/a        `route_08.rst`_
eco_01                    ECO        -0.01    -0.02     +0.11   n/a        0      n/a        `eco_01.rst`_
synth_04                  synthesis  n/a      n/a       n/a     n/a        n/a    0.669      `place_24.rst`_
place_24                  placement  -0.09    n/a       n/a     146,765    n/a    n/a        `place_24.rst`_
place_25                  placement  stopped  n/a       n/a     n/a        n/a    n/a        `place_24.rst`_
place_26                  placement  -0.72    -12.4     n/a     189,234    n/a    n/a        `place_24.rst`_
place_27                  placement  +0.19    0         n/a     75,765     n/a    0.918      `place_24.rst`_
place_28                  placement  +0.47    0         n/a     9,046      n/a    0.894      `place_24.rst`_
place_29                  placement  -0.06    -0.2      n/a     81,581     n/a    0.902      `place_24.rst`_
place_30                  placement  stopped  n/a       n/a     n/a        n/a    n/a        `place_24.rst`_
place_31                  placement  +0.26    0         n/a     45,948     n/a    0.896      `place_24.rst`_
place_32                  placement  stopped  n/a       n/a     n/a        n/a    n/a        `place_24.rst`_
place_33                  placement  +0.30    0         n/a     54,395     n/a    n/a        `place_24.rst`_
place_34                  placement  +0.53    0         n/a     27,572     n/a    n/a        `place_24.rst`_
place_35                  placement  +0.45    0         n/a     20,566     n/a    n/a        `place_24.rst`_
place_36                  placement  +0.54    0         n/a     7,807      n/a    n/a        `place_24.rst`_
place_37                  placement  +0.47    0         n/a     30,895     n/a    n/a        `place_24.rst`_
place_38                  placement  +0.42    0         n/a     25,139     n/a    n/a        `place_24.rst`_
place_39                  placement  +0.62    0         n/a     10,574     n/a    n/a        `place_24.rst`_
place_40                  placement  +0.58    0         n/a     22,388     n/a    0.898      `place_24.rst`_
place_41                  placement  +0.42    0         n/a     10,248     n/a    n/a        `place_24.rst`_
place_42                  placement  +0.58    0         n/a     8,095      n/a    n/a        `place_24.rst`_
place_43                  placement  +0.35    0         n/a     57,148     n/a    n/a        `place_24.rst`_
route_11                  routed     stopped  n/a       n/a     n/a        1,350  n/a        `place_24.rst`_
route_12                  global rt. -1.02    -68.2     -0.04   23,137     n/a    n/a        `place_24.rst`_
route_13                  routed     -0.00    0         +0.12   12,496     0      n/a        `place_24.rst`_
route_14                  routed     +0.00    0         +0.12   21,111     0      n/a        `place_24.rst`_
route_15                  routed     stopped  n/a       n/a     n/a        1,704  n/a        `place_24.rst`_
route_16                  routed     -0.13    n/a       +0.13   8,997      0      n/a        `place_24.rst`_
route_17                  global rt. n/a      -1.0      n/a     60,517     n/a    n/a        `place_24.rst`_
place_44                  placement  +0.58    0         n/a     22,388     n/a    0.898      `route_18.rst`_
cts_09                    clock tree -0.78    -1.3      +0.10   n/a        n/a    n/a        `route_18.rst`_
route_18                  routed     -0.15    -1.6      +0.12   21,111     0      n/a        `route_18.rst`_
route_19                  routed     -0.35    -7.7      +0.12   n/a        0      n/a        `route_18.rst`_
route_20                  routed     -0.11    -1.1      +0.12   n/a        0      n/a        `route_18.rst`_
route_21                  routed     -0.11    -1.1      +0.12   n/a        0      0.981      `route_18.rst`_
signoff_04                sign-off   +0.06    0         +0.11   n/a        0      0.981      `route_18.rst`_
eco_02                    synthesis  n/a      n/a       n/a     n/a        n/a    n/a        `eco_02.rst`_
eco_03                    ECO layout -0.74    -36.5     +0.12   n/a        0      n/a        `eco_03.rst`_
signoff_05                sign-off   -0.50    -23.8     +0.11   n/a        0      0.983      `eco_03.rst`_
eco_04                    ECO layout -0.12    -1.2      +0.12   n/a        0      n/a        `eco_04.rst`_
signoff_06                sign-off   +0.06    0         +0.11   n/a        0      0.981      `release_1_0.rst`_
signoff_07                sign-off   +0.05    0         +0.11   n/a        0      0.982      `release_1_0.rst`_
place_45                  placement  n/a      n/a       n/a     n/a        n/a    n/a        `place_45.rst`_
place_46                  floorplan  n/a      n/a       n/a     n/a        n/a    n/a        `place_45.rst`_
place_47                  placement  -2.29    -132      n/a     66,782     n/a    0.885      `place_45.rst`_
place_48                  placement  +0.55    0         n/a     59,286     n/a    0.889      `place_45.rst`_
place_49                  floorplan  n/a      n/a       n/a     n/a        n/a    n/a        `place_45.rst`_
place_50                  placement  +0.59    0         n/a     34,106     n/a    0.902      `place_45.rst`_
place_51                  placement  +0.61    0         n/a     34,014     n/a    0.895      `place_45.rst`_
place_52                  placement  +0.55    0         n/a     20,975     n/a    0.898      `place_45.rst`_
route_22                  routed     stopped  n/a       n/a     22,936     10,539 n/a        `place_45.rst`_
place_53                  placement  +0.19    0         n/a     86,423     n/a    0.903      `place_45.rst`_
place_54                  placement  +0.35    0         n/a     58,408     n/a    0.905      `place_45.rst`_
place_55                  floorplan  n/a      n/a       n/a     n/a        n/a    n/a        `place_45.rst`_
place_56                  placement  +0.59    0         n/a     18,868     n/a    0.892      `place_45.rst`_
place_57                  placement  n/a      n/a       n/a     n/a        n/a    n/a        `place_45.rst`_
place_58                  placement  +0.58    0         n/a     27,005     n/a    0.894      `place_45.rst`_
route_23                  routed     stopped  n/a       n/a     24,257     4,979  n/a        `place_45.rst`_
place_59                  placement  -2.27    -142      n/a     24,659     n/a    0.870      `place_45.rst`_
place_60                  placement  +0.43    0         n/a     21,541     n/a    0.889      `place_45.rst`_
place_61                  placement  n/a      n/a       n/a     n/a        n/a    n/a        `place_45.rst`_
place_62                  placement  +0.37    0         n/a     99,589     n/a    0.908      `place_45.rst`_
place_63                  placement  +0.30    0         n/a     88,602     n/a    0.912      `place_45.rst`_
place_64                  placement  +0.51    0         n/a     43,405     n/a    0.900      `place_45.rst`_
place_65                  placement  +0.48    0         n/a     33,466     n/a    0.891      `place_45.rst`_
signoff_08                sign-off   +0.06    0         +0.11   n/a        0      0.981      `signoff_08.rst`_
signoff_09                sign-off   +0.05    0         +0.11   n/a        0      0.982      `signoff_08.rst`_
cts_10                    clock tree +0.155   0         -0.203  n/a        n/a    n/a        `cts_10.rst`_
cts_11                    clock tree +0.178   0         -0.126  n/a        n/a    n/a        `cts_10.rst`_
cts_12                    clock tree +0.163   0         -0.180  n/a        n/a    n/a        `cts_10.rst`_
cts_13                    clock tree +0.231   0         -0.019  n/a        n/a    n/a        `cts_10.rst`_
cts_14                    clock tree +0.231   0         -0.019  n/a        n/a    n/a        `cts_10.rst`_
cts_15                    clock tree +0.231   0         -0.019  n/a        n/a    n/a        `cts_10.rst`_
cts_16                    clock tree +0.155   0         -0.203  n/a        n/a    n/a        `cts_10.rst`_
cts_17                    clock tree +0.155   0         -0.203  n/a        n/a    n/a        `cts_10.rst`_
cts_18                    clock tree +0.196   0         -0.126  n/a        n/a    n/a        `cts_10.rst`_
cts_19                    clock tree +0.083   0         -0.121  n/a        n/a    n/a        `cts_10.rst`_
cts_20                    clock tree +0.219   0         -0.069  n/a        n/a    n/a        `cts_10.rst`_
cts_21                    clock tree +0.313   0         -0.031  n/a        n/a    n/a        `cts_10.rst`_
route_24                  routed     +0.21    0         +0.13   26,717     0      n/a        `cts_10.rst`_
signoff_10                sign-off   +0.30    0         +0.12   n/a        n/a    n/a        `cts_10.rst`_
route_25                  routed     +0.14    0         +0.13   20,671     0      n/a        `cts_10.rst`_
signoff_11                sign-off   error    n/a       n/a     n/a        n/a    n/a        `cts_10.rst`_
place_66                  placement  +0.35    0         n/a     22,541     n/a    0.893      `cts_10.rst`_
route_26                  routed     stopped  n/a       n/a     25,559     n/a    n/a        `cts_10.rst`_
cts_22                    clock tree -0.075   -0.2      -0.105  n/a        n/a    n/a        `cts_10.rst`_
cts_23                    clock tree -0.075   -0.2      -0.105  n/a        n/a    n/a        `cts_10.rst`_
route_27                  routed     +0.15    0         +0.14   26,637     0      n/a        `cts_10.rst`_
signoff_12                sign-off   +0.21    0         +0.12   n/a        n/a    n/a        `cts_10.rst`_
signoff_13                sign-off   +0.21    0         +0.12   n/a        0      0.940      `release_1_1.rst`_
signoff_14                sign-off   +0.21    0         +0.12   n/a        0      0.941      `release_1_1.rst`_
cts_24                    clock tree -0.756   n/a       -1.563  n/a        n/a    n/a        `cts_24.rst`_
cts_25                    clock tree +0.064   0         -1.552  n/a        n/a    n/a        `cts_24.rst`_
cts_26                    clock tree +0.087   0         -1.489  n/a        n/a    n/a        `cts_24.rst`_
cts_27                    clock tree +0.026   0         -0.132  n/a        n/a    n/a        `cts_24.rst`_
cts_28                    clock tree +0.013   0         -0.127  n/a        n/a    n/a        `cts_24.rst`_
cts_29                    clock tree stopped  n/a       n/a     n/a        n/a    n/a        `cts_24.rst`_
cts_30                    clock tree stopped  n/a       n/a     n/a        n/a    n/a        `cts_24.rst`_
cts_31                    clock tree -0.053   -0.1      -0.134  n/a        n/a    n/a        `cts_24.rst`_
place_67                  placement  +0.51    0         n/a     17,555     n/a    0.881      `cts_24.rst`_
cts_32                    clock tree +0.089   0         -0.115  n/a        n/a    n/a        `cts_24.rst`_
cts_33                    clock tree +0.308   0         +0.037  n/a        n/a    n/a        `cts_24.rst`_
route_28                  routed     -2.21    -2.2      +0.11   18,480     0      0.940      `cts_24.rst`_
cts_34                    clock tree -0.075   -0.2      -0.105  n/a        n/a    n/a        `cts_24.rst`_
cts_35                    clock tree +0.200   0         -0.090  n/a        n/a    n/a        `cts_24.rst`_
route_29                  routed     +0.15    0         +0.13   26,637     0      0.939      `release_1_2.rst`_
signoff_15                sign-off   +0.22    0         +0.12   n/a        n/a    n/a        `release_1_2.rst`_
signoff_16                sign-off   +0.22    0         +0.12   n/a        n/a    n/a        `release_1_2.rst`_
signoff_17                sign-off   +0.22    0         +0.12   n/a        0      0.939      `release_1_2.rst`_
signoff_18                sign-off   +0.21    0         +0.12   n/a        0      0.941      `release_1_2.rst`_
route_30                  routed     +0.15    0         +0.13   14,365     0      n/a        `release_1_3.rst`_
signoff_19                sign-off   -0.05    -0.05     +0.12   n/a        n/a    n/a        `release_1_3.rst`_
signoff_21                sign-off   +0.24    0         +0.12   n/a        n/a    n/a        `release_1_3.rst`_
route_31                  routed     n/a      n/a       n/a     23,207     704    n/a        `release_1_3.rst`_
signoff_23                sign-off   +0.24    0         +0.12   n/a        n/a    n/a        `release_1_3.rst`_
route_33                  routed     +0.15    0         +0.13   14,365     0      n/a        `release_1_3.rst`_
signoff_24                sign-off   +0.24    0         +0.12   n/a        n/a    n/a        `release_1_3.rst`_
signoff_25                sign-off   n/a      n/a       n/a     n/a        n/a    n/a        `release_1_3.rst`_
route_34                  routed     stopped  stopped   n/a     17,243     669    n/a        `release_1_3.rst`_
route_35                  routed     stopped  stopped   n/a     20,610     1,130  n/a        `release_1_3.rst`_
route_37                  routed     -0.22    -5.3      +0.12   19,222     0      n/a        `release_1_3.rst`_
route_38                  routed     +0.05    0         +0.13   12,182     0      n/a        `release_1_3.rst`_
signoff_26                sign-off   +0.20    0         +0.11   n/a        n/a    n/a        `release_1_3.rst`_
signoff_27                sign-off   +0.20    0         +0.11   n/a        0      0.987      `release_1_3.rst`_
signoff_28                sign-off   +0.17    0         +0.11   n/a        0      0.988      `release_1_3.rst`_
route_39                  routed     +0.13    0         +0.13   9,988      0      n/a        `release_1_4.rst`_
route_40                  routed     stopped  stopped   n/a     n/a        n/a    n/a        `release_1_4.rst`_
route_41                  routed     +0.15    0         +0.13   9,939      0      0.951      `release_1_4.rst`_
signoff_29                sign-off   +0.26    0         +0.10   n/a        n/a    n/a        `release_1_4.rst`_
route_42                  routed     +0.06    0         +0.13   9,842      0      0.965      `release_1_4.rst`_
route_43                  routed     stopped  stopped   +0.12   11,441     0      0.933      `release_1_4.rst`_
route_44                  routed     stopped  stopped   n/a     n/a        3      n/a        `release_1_4.rst`_
route_45                  routed     +0.02    0         +0.14   13,251     0      0.936      `release_1_4.rst`_
route_46                  routed     +0.15    0         +0.14   11,725     0      0.946      `release_1_4.rst`_
signoff_30                sign-off   +0.27    0         +0.11   n/a        n/a    n/a        `release_1_4.rst`_
route_47                  routed     +0.15    0         +0.14   10,022     0      n/a        `release_1_4.rst`_
signoff_33                sign-off   +0.29    0         +0.10   n/a        n/a    n/a        `release_1_4.rst`_
signoff_34                sign-off   +0.18    0         +0.10   n/a        n/a    n/a        `release_1_4.rst`_
route_48                  routed     +0.15    0         +0.14   9,624      0      0.953      `release_1_4.rst`_
signoff_35                sign-off   +0.26    0         +0.11   n/a        n/a    n/a        `release_1_4.rst`_
signoff_36                sign-off   +0.18    0         +0.11   n/a        n/a    n/a        `release_1_4.rst`_
signoff_37                sign-off   +0.26    0         +0.11   n/a        0      0.953      `release_1_4.rst`_
signoff_38                sign-off   +0.18    0         +0.11   n/a        0      0.955      `release_1_4.rst`_
route_49                  routed     stopped  stopped   n/a     18,368     1,992  n/a        `release_1_5.rst`_
place_68                  placement  +0.22    0         n/a     18,423     n/a    0.884      `release_1_5.rst`_
place_69                  placement  +0.23    0         n/a     17,688     n/a    0.884      `release_1_5.rst`_
place_70                  placement  +0.28    0         n/a     12,002     n/a    0.881      `release_1_5.rst`_
place_71                  placement  +0.51    0         n/a     26,667     n/a    0.889      `release_1_5.rst`_
place_72                  placement  +0.19    0         n/a     15,157     n/a    0.881      `release_1_5.rst`_
place_73                  placement  n/a      n/a       n/a     19,347     n/a    n/a        `release_1_5.rst`_
place_74                  placement  +0.48    0         n/a     9,522      n/a    0.890      `release_1_5.rst`_
route_50                  routed     +0.15    0         +0.14   15,930     0      n/a        `release_1_5.rst`_
signoff_39                sign-off   stopped  n/a       n/a     n/a        n/a    n/a        `release_1_5.rst`_
route_51                  routed     +0.14    0         +0.14   15,930     0      n/a        `release_1_5.rst`_
signoff_40                sign-off   +0.22    0         +0.09   n/a        n/a    n/a        `release_1_5.rst`_
========================= ========== ======== ========= ======= ========== ====== ========== ======================

Area is the standard-cell area without taps (at synthesis without scan flops).
Setup is at the slow corner, with ideal clocks before the clock tree; hold is
judged at the fast corner from the clock tree on. Overflow is global route
overflow in tracks. DRC is the router's violation count, and for a sign-off
row the count of the sign-off command's DRC markers. Routed rows before
route_08 give timing from global-route estimates. The clock tree runs cts_01
to cts_03 start from the placement of place_05, cts_04 from that of place_09.
The global route rows give timing on global routes before the route stage's
repair; their clock tree figures are in their record. The clock tree rows
cts_10 to cts_23 are trials of the tree alone, timed before any repair;
signoff_10 to signoff_12, signoff_15 and signoff_16 ran the slack, clocks and
electrical checks only.
The trunk trials cts_24 to cts_32 and the builder's trees cts_34 and cts_35
are timed before any repair; cts_33 and route_28 are the flow's stages on
place_67, route_29 is release 1.2's
flow on place_66, and route_38 is release 1.3's layout, which its release run
rebuilt (signoff_27, signoff_28). route_39 to route_48 start from route_38's
placement, and route_48 is release 1.4's layout, which its release run
rebuilt (signoff_37, signoff_38). route_49 is release 1.5's first layout,
place_68 to place_74 its placement trials, route_50 and route_51 the routed
trials, and the release run rebuilt route_51 as route_52 (signoff_41,
signoff_42).

.. _synth_01.rst: synth_01.rst
.. _place_01.rst: place_01.rst
.. _place_02.rst: place_02.rst
.. _place_03.rst: place_03.rst
.. _cts_01.rst: cts_01.rst
.. _cts_10.rst: cts_10.rst
.. _release_1_1.rst: release_1_1.rst
.. _cts_24.rst: cts_24.rst
.. _release_1_2.rst: release_1_2.rst
.. _release_1_3.rst: release_1_3.rst
.. _release_1_4.rst: release_1_4.rst
.. _release_1_5.rst: release_1_5.rst
.. _route_01.rst: route_01.rst
.. _place_12.rst: place_12.rst
.. _route_05.rst: route_05.rst
.. _route_08.rst: route_08.rst
.. _eco_01.rst: eco_01.rst
.. _place_24.rst: place_24.rst
.. _route_18.rst: route_18.rst
.. _eco_02.rst: eco_02.rst
.. _eco_03.rst: eco_03.rst
.. _eco_04.rst: eco_04.rst
.. _release_1_0.rst: release_1_0.rst
.. _place_45.rst: place_45.rst
.. _signoff_08.rst: signoff_08.rst
