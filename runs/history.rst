Releases and CI runs
====================

Releases
--------

Each release was built by ``make signoff`` from a clean clone of its commit with an
empty build folder, and has a record of its own.

=======  ======  =======  ===================================================  ================
Release  Tag     Commit   Design                                               30% load ratio
=======  ======  =======  ===================================================  ================
1.0      v1.0    f904cf1  clock gating by register group and slot phase, the   56.6%
                          tile of run tile-07 (``runs/release-1.0.rst``)
1.1      v1.1    838a03b  the tile's gates gathered at its centre, flat        52.0%
                          hold missed by 3.0 ps (``runs/release-1.1.rst``)
1.2      v1.2    6a8a89b  as 1.1, flat timing met (``runs/release-1.2.rst``)   51.99%
1.3      v1.3    857695b  every tile register two gates deep, the bus slave's  47.51%
                          register groups gated (``runs/release-1.3.rst``)
=======  ======  =======  ===================================================  ================

The RTL was frozen at commit 2cc1189. Every change after it has its reason and runs in
``runs/rtl-changes.rst``, and the reviews of the gating plans are in the design review.

``make signoff`` took 74 minutes for release 1.2 and 85.5 minutes for release 1.3 on
this machine, and ended with an error for the 30% load ratio alone in both. The flat
timing target fails when any run misses setup or hold (commit 2c5d2cf). On release
1.1's report it failed on the three FF runs, and it passed on a copy with the misses
made positive and on release 1.2.

CI runs
-------

Clean clones with an empty HOME, through ``.ci/run``:

=======  =============================================  ========  =======
Commit   Of                                             Minutes   Result
=======  =============================================  ========  =======
d5182ab  before release 1.0, idle machine               16.2      pass
caa190a  beside the top's whole sign-off run            21.2      pass
f904cf1  release 1.0, idle machine                      18.5      pass
838a03b  release 1.1                                    13.8      pass
6a8a89b  release 1.2, idle machine, second clone        13.8      pass
64fe473  after release 1.2                              14.3      pass
f69c3aa  release 1.3 records, idle machine              13.3      pass
df2b9d9  beside the sign-off run signoff-04             23.0      pass
25a9802  signoff-05 records, idle machine               15.9      pass
b158a19  signoff-06 records, beside its top run         15.2      pass
e5dd2aa  beside the top's sign-off run signoff-07        13.2      pass
56e9a0a  beside the top's sign-off run signoff-08        15.9      pass
0a659e6  signoff-08 records, idle machine               10.9      pass
db82e2d  beside the second top run of signoff-09        11.6      pass
698db7e  signoff-09 records, idle machine               10.7      pass
=======  =============================================  ========  =======

The first run of the clone of 6a8a89b stopped in the top's bench step of the sign-off
command, whose C++ compiler found the bench's precompiled header invalid, and the run
after it in a new clone passed. No cause was found in the project: each bench step
compiles in a folder of its own under ``build/ci``, the sign-off command starts its
compile with an empty ``MAKEFLAGS``, no compiler cache is installed, and with both
bench steps side by side nothing was written outside ``build/`` but make's and the
compiler's temporary files in ``/tmp``. The failed run's compile log went with its
clone, so a fault of the sign-off command's own compile step or of the machine stays
open. Such a failure is to be read in ``build/ci/desna_sch-bench/bench/compile.log``
before the clone is removed.
