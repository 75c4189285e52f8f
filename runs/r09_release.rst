r09: release runs
=================

Release 1.0 is to deliver the three revisions of corr_slice: ``base``, ``round`` and ``step2``. Its release runs
passed for base and round. The release run of step2 was not run, because the session's time ran out after its
sign-off of record passed; release 1.0 is therefore not declared, and that run is the open item.

The sign-off of record is one ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean checkout of commit
79f5d6d (run records r06, r07 and r08). It built the base from synthesis to GDS, both ECOs on their routed start
databases, and the hand-off views of each revision, ran the whole sign-off of the three configurations and every
project check on each, and wrote their figures into ``runs/signoff.csv``::

    SIGNOFF PASS corr_slice-base: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS corr_slice-round: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS corr_slice-step2: 31 passed; not applicable: levels, faults, record
    make signoff: every revision passed

Later commits change only documents, the CI script and the defaults of the kit and flow folders in the Makefile
(equal to the machine's settings), so they build the same layouts.

Release runs
------------

Each configuration was then run with ``--release`` in the same checkout, on the same build, each with its own
output folder, once that revision's figures were in ``runs/signoff.csv``. A release run checks everything again,
holds the figures within 2% of the recorded ones (the ``record`` check), checks the goals (``frame_cycles`` at most
512, ``die_area_um2`` at most 6,289,463) and requires that nothing is pending. ``signoff/pending`` is empty.

::

    signoff run signoff/corr_slice.toml --release -j 4 --out build/signoff/release-base
    signoff run signoff/corr_slice_round.toml --release -j 4 --out build/signoff/release-round
    signoff run signoff/corr_slice_step2.toml --release -j 4 --out build/signoff/release-step2

Verdicts::

    SIGNOFF PASS corr_slice-base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS corr_slice-round: 32 passed; not applicable: levels, faults
    corr_slice-step2: not run

.. image:: img/r08_step2.png

The picture is the routed layout of step2, the last revision; those of base and round are in run records r06 and
r07.

What was not run
----------------

The release runs were not repeated in a second checkout. ``make signoff`` and the release runs shared the machine
with other runs, so their times are not those of a quiet machine. The slack reserve check of the base is not run on
the revisions, and the path-class sessions of run record r06 were run on the base only.
