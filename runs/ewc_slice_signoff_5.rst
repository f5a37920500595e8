Slice sign-off repeated on the merge pair's new select
======================================================

The slice's bench lists ``rtl/ewc_merge_pair.sv``, so the change to the merge
pair's expert select (commit ``bcd5deb``) left run ``ewc_slice_signoff_4`` on
older files, and the top's levels check failed on it (run
``ewc_top_signoff_2``). The same final database and GDS were signed off again
on commit ``1236a9a``'s configuration with ``signoff run signoff/ewc_slice.toml
-j 4 --out build/signoff/ewc_slice_s5`` (without ``--record``).

Result: ``SIGNOFF PASS ewc_slice: 28 passed``; not applicable: frozen,
antenna, rebuilt, levels, goals, faults. The record check found every main
figure within 2% of run 3's: setup +28.8 ps, hold +12.6 ps, IR drop 0.374%,
clock-pin slew 47.1 ps at TT, no DRC marker. The whole run took about 30
minutes. ``signoff run signoff/ewc_top.toml --only levels`` then passed.
