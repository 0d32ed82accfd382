Runs
====

Each run that decided something has a record beside this table. WNS and TNS
are setup at SS, hold is the worst hold slack at SS and FF, and overflow
counts global-route edges over their adjusted capacity (each by one track,
with the track itself free) up to run 009, and the congested gcells of the
route report from run 010 on. Run 019's first row comes from a global route of
the placed database, without the tree. Cells and cell area leave out fill, decap and tap cells.
Sign-off rows give the sign-off command's slack and its DRC count, and the
others the flow's own extraction and the router's count. Runs 002 to 006 used
the tree, routing and final stages while they were being written, and run 007
used them as committed with this table.

===  =========================  ==========  ======  ======  =============  ========  ===  ========  ======
run  state                      stage       WNS ps  TNS ps  hold ps SS/FF  overflow  DRC  area um2  cells
===  =========================  ==========  ======  ======  =============  ========  ===  ========  ======
001  RTL 7a494a5, flow a89f797  placement   +33.1   0       11.3 / -3.8    n/a       n/a  5,657.4   35,293
002  RTL 667a46b                clock tree  +20.1   0       23.6 / 10.1    n/a       n/a  n/a       n/a
003  RTL 667a46b                GDS         +14.5   0       30.1 / 11.3    22        0    5,995.6   38,140
004  RTL 667a46b                GDS         +11.8   0       29.8 / 11.3    24        0    5,930.7   37,974
005  RTL 667a46b                GDS         +10.2   0       33.7 / 10.6    25        0    5,943.4   38,415
006  RTL 667a46b, scan chains   GDS         +32.2   0       18.1 / 7.7     23        0    6,117.9   41,126
007  f9f42ec                    GDS         +11.5   0       26.0 / 8.9     36        0    6,126.5   41,106
008  1c42e47, sign-off          sign-off    +20.3   0       25.5 / 8.8     n/a       117  6,126.5   41,106
009  1c42e47, limits and ECO    GDS         +11.2   0       26.0 / 9.1     36        0    6,128.7   41,133
010  a32f3ff, new grid          GDS         +50.7   0       24.7 / 9.7     25        0    6,183.1   41,391
011  989a569, sign-off          sign-off    +58.2   0       20.5 / 6.5     25        0    6,183.1   41,391
012  e2ec68a, second review     sign-off    +52.7   0       26.1 / 9.0     60        0    8,209.1   52,271
013  e8caf50, snapshots         sign-off    +32.5   0       23.0 / 8.4     79        0    8,971.7   57,960
014  8a60a2d, third review      sign-off    +36.3   0       26.3 / 8.5     17        0    9,021.8   58,721
015  e6e3fff, release 1.0       sign-off    +36.3   0       26.3 / 8.5     17        0    9,021.8   58,721
016  3806ef2, spare cells       sign-off    +40.9   0       22.9 / 7.9     17        0    8,992.4   57,924
017  44e9976, release 1.1       sign-off    +40.9   0       22.9 / 7.9     17        0    8,992.4   57,924
018  2db6d14, trial on spares   sign-off    +41.0   0       22.9 / 7.9     n/a       0    8,992.4   57,924
019  44e9976 RTL at 833 ps      placement   +44.0   0       12.4 / -4.5    108       n/a  8,165.3   47,554
019  a6d5e11, copy loads        GDS         +23.1   0       18.5 / 9.0     86        0    9,093.8   59,124
019  a184ec0, one lane copy     GDS         +5.8    0       11.4 / 7.9     9         0    8,759.6   55,339
020  093315a, 2.0 at 833 ps     sign-off    +9.8    0       9.1 / 5.4      9         0    8,759.6   55,339
020  093315a, 2.0 at 943 ps     sign-off    +119.8  0       9.1 / 5.4      9         0    8,759.6   55,339
021  631025f, trial on 2.0      sign-off    +9.8    0       9.1 / 5.4      n/a       0    8,759.6   55,339
022  fdb1136, scan order        GDS         +16.1   0       15.0 / 10.8    11        0    8,242.9   46,653
022  fdb1136, 2.1 at 833 ps     sign-off    +20.1   0       9.5 / 7.0      11        0    8,242.9   46,653
022  fdb1136, 2.1 at 943 ps     sign-off    +130.1  0       9.5 / 7.0      11        0    8,242.9   46,653
023  eb2d7b1, 2.1 at 833 ps     sign-off    +20.1   0       9.5 / 7.0      11        0    8,242.9   46,653
023  eb2d7b1, 2.1 at 943 ps     sign-off    +130.1  0       9.5 / 7.0      11        0    8,242.9   46,653
024  bf7090a, trial on 2.1      sign-off    +20.1   0       9.7 / 7.6      n/a       0    8,242.9   46,653
025  6afcd3f, q128 first        route       n/a     n/a     n/a            42        27   n/a       n/a
025  e26df26, q128 pin column   GDS         +13.5   0       26.5 / 9.0     27        0    6,405.1   40,849
025  0242549, q128 2.1's pins   GDS         +18.0   0       28.2 / 10.0    36        0    6,382.0   40,754
025  0242549, q128 at 833 ps    sign-off    +23.1   0       27.2 / 9.5     36        0    6,382.0   40,754
025  0242549, q128 at 943 ps    sign-off    +133.1  0       27.2 / 9.5     36        0    6,382.0   40,754
026  27ba7fa, 2.1 at 833 ps     sign-off    +20.1   0       9.5 / 7.0      11        0    8,242.9   46,653
026  27ba7fa, 2.1 at 943 ps     sign-off    +130.1  0       9.5 / 7.0      11        0    8,242.9   46,653
026  27ba7fa, q128 at 833 ps    sign-off    +23.1   0       27.2 / 9.5     36        0    6,382.0   40,754
026  27ba7fa, q128 at 943 ps    sign-off    +133.1  0       27.2 / 9.5     36        0    6,382.0   40,754
027  0242549, q128 density .55  route       n/a     n/a     n/a            29        0    n/a       n/a
028  e0: 2.2's tree, 2.1        clock tree  +16.1   0       22.4 / 10.1    n/a       n/a  n/a       n/a
028  e23: centre, sizing, 2.1   clock tree  +14.7   0       26.6 / 10.0    n/a       n/a  n/a       n/a
028  e26: centre, sizing, q128  clock tree  +16.5   0       25.0 / 10.0    n/a       n/a  n/a       n/a
029  99a213a, 2.3 at 833 ps     sign-off    +14.3   0       17.3 / 4.5     7         0    8,179.0   45,994
029  99a213a, 2.3 at 943 ps     sign-off    +124.3  0       17.3 / 4.5     7         0    8,179.0   45,994
029  99a213a, q128 at 833 ps    sign-off    +20.6   0       18.9 / 4.7     21        0    6,193.3   38,245
029  99a213a, q128 at 943 ps    sign-off    +130.6  0       18.9 / 4.7     21        0    6,193.3   38,245
030  14ced39, 2.3 at 833 ps     sign-off    +14.3   0       17.3 / 4.5     7         0    8,179.0   45,994
030  14ced39, 2.3 at 943 ps     sign-off    +124.3  0       17.3 / 4.5     7         0    8,179.0   45,994
030  14ced39, q128 at 833 ps    sign-off    +20.6   0       18.9 / 4.7     21        0    6,193.3   38,245
030  14ced39, q128 at 943 ps    sign-off    +130.6  0       18.9 / 4.7     21        0    6,193.3   38,245
031  610deaa, 2.3 at 833 ps     sign-off    +14.3   0       17.3 / 4.5     7         0    8,179.0   45,994
031  610deaa, 2.3 at 943 ps     sign-off    +124.3  0       17.3 / 4.5     7         0    8,179.0   45,994
031  610deaa, q128 at 833 ps    sign-off    +20.6   0       18.9 / 4.7     21        0    6,193.3   38,245
031  610deaa, q128 at 943 ps    sign-off    +130.6  0       18.9 / 4.7     21        0    6,193.3   38,245
031  ba5b9e3, q128 trial        sign-off    +20.6   0       18.6 / 4.4     n/a       0    6,193.3   38,245
032  7c415b3, 2.3 at 833 ps     sign-off    +14.3   0       17.3 / 4.5     7         0    8,179.0   45,994
032  7c415b3, 2.3 at 943 ps     sign-off    +124.3  0       17.3 / 4.5     7         0    8,179.0   45,994
032  7c415b3, q128 at 833 ps    sign-off    +20.6   0       18.9 / 4.7     21        0    6,193.3   38,245
032  7c415b3, q128 at 943 ps    sign-off    +130.6  0       18.9 / 4.7     21        0    6,193.3   38,245
032  7c415b3, 2.1 trial         sign-off    +14.3   0       17.3 / 4.7     n/a       0    8,179.0   45,994
032  7c415b3, q128 trial        sign-off    +20.6   0       18.6 / 4.4     n/a       0    6,193.3   38,245
033  f78f347, 2.4 at 833 ps     sign-off    +20.8   0       17.6 / 4.5     49        0    8,208.7   46,484
033  f78f347, 2.4 at 943 ps     sign-off    +130.8  0       17.6 / 4.5     49        0    8,208.7   46,484
033  f78f347, q128 at 833 ps    sign-off    +9.5    0       14.5 / 3.0     34        0    6,309.2   39,556
033  f78f347, q128 at 943 ps    sign-off    +119.5  0       14.5 / 3.0     34        0    6,309.2   39,556
034  eaa5f9e, 2.4 at 833 ps     sign-off    +20.8   0       17.6 / 4.5     49        0    8,208.7   46,484
034  eaa5f9e, 2.4 at 943 ps     sign-off    +130.8  0       17.6 / 4.5     49        0    8,208.7   46,484
034  eaa5f9e, q128 at 833 ps    sign-off    +9.5    0       14.5 / 3.0     34        0    6,309.2   39,556
034  eaa5f9e, q128 at 943 ps    sign-off    +119.5  0       14.5 / 3.0     34        0    6,309.2   39,556
===  =========================  ==========  ======  ======  =============  ========  ===  ========  ======
