Release-1.5-check: ECO 2's sign-off on release 1.5's last commit
=================================================================

A clean clone of 4db9838, the last commit of release 1.5, with ``build/`` on a new empty
folder, ran ``make final``, ``make eco_final``, ``signoff run signoff/pwe_eco.toml -j 8`` and
``make eco_own`` (1 hour 17 minutes). Release 1.4's own sign-off, which ``make signoff`` runs
first, was left out: its layout came out byte for byte as in run release-1.5 (final DEF md5
522b94fd...), and so did the ECO layout (md5 dd17dc5a...). The sign-off command was version
1.6d, against the one of run release-1.5.

::

    PASS  frozen       17 of 17 items passed, 654 s
    PASS  equiv        6 of 6 items passed, 966 s
    OPEN  electrical   12 of 13 items passed, 1300 s
            fail port_buffers: 12 ports meet logic with no buffer or pad between: ...
    PASS  slack        36 of 36 items passed, 1317 s
    PASS  drc          3 of 3 items passed, 3574 s
    OPEN  goals        7 of 9 items passed, 0 s
            fail cells_added: 4 (at most 0) [open: tool: ...]
            fail cells_removed: 2 (at most 0) [open: tool: ...]
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN pwe_eco (not signed off): 27 passed; open: electrical, goals; not
      applicable: lock, antenna, rebuilt, levels, faults

Every item that failed is a row of ``tb/pending``. The two ``tool:`` rows were tried again
on this version of the command and still count the tie cells that gained or lost their one
connection. The lock check is not applicable in a clone outside the project's checkout. The
figures equal run release-1.5's: setup +15.6 ps, hold +6.9 ps, power 132.61 mW.

The ECO's own checks passed, with the floorplan check OPEN on its listed ``spare_patch`` row.
CI was not run on 4db9838; run ci-20 passed on 7d31f5d, and the commits between change
documents, records, ``tb/pending`` and two comparison scripts that CI does not run.
