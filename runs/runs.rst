Runs
====

Each row is one run of a level's flow. Slacks are at SS in ps, hold is not
timed before the clock tree, and area is the placed cell area.

======== ====== ===================== ============== ======= ===== ======== ===== ========== =====================
Run      Level  Stage reached         WNS            TNS     Hold  Overflow DRC   Area um2   Record
======== ====== ===================== ============== ======= ===== ======== ===== ========== =====================
lane-1   lane   detailed placement    -15.8          -15.8   -     -        -     8,478      `lane_place_1.rst`_
lane-2   lane   detailed placement    +61.9          0       -     -        -     8,477      `lane_place_1.rst`_
lane-3   lane   detailed placement    +33.2          0       -     -        -     8,500      `lane_place_1.rst`_
lane-4   lane   detailed placement    +37.2          0       -     -        -     8,484      `lane_place_1.rst`_
======== ====== ===================== ============== ======= ===== ======== ===== ========== =====================

.. _lane_place_1.rst: lane_place_1.rst
