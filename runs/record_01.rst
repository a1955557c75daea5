Recording run record_01
=======================

The rows of ``scd`` in ``runs/signoff.csv`` were still those of ``route_03``,
whose hold and area lie within the record check's tolerance of the released
layout but are not its figures. ``record_01`` renews them. It ran the sign-off
command with ``--record`` and the groups that give the recorded figures
(``bench``, ``size``, ``placement``, ``slack``, ``constrained``,
``exceptions``, ``power``, ``ir``, ``routing``, ``goals``) on the layout of
``route_04``, which ``release_01`` rebuilt and released, at commit
``ce93c59``. Every group passed, and all 15 figures of ``scd`` were written.

=====================  ===========  ===========
figure                 route_03     record_01
=====================  ===========  ===========
hold slack (ns)        0.005164     0.011211
setup slack (ns)       0.030007     0.029973
cell area (um2)        10,704       10,785.5
power (mW)             149.357      149.423
wire length (um)       635,933      637,874
=====================  ===========  ===========

The other ten figures did not change. The rows of ``scd_eco`` come from the
recording run on the release clone's layout that ``signoff_release_01``
describes, so the file now holds one run for each level.
