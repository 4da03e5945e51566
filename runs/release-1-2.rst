=============================
Run F10: release 1.2
=============================

Thread count (C1)
=================

The flow repeats its result only at a fixed thread count, and release 1.1
was built at 6 threads while the Makefile's default was 8 and CI places at
4. C1 built commit 474a282 through placement at 4 threads, in an empty build
folder with F9's synthesis copied in (its content stamp matched, so it was
not rerun), in 179 s. The placed DEF and netlist equal F9's, which were
built at 6 threads::

   af44958e3b54f6ab55e273317ea5db37  place.def (C1, 4 threads)
   af44958e3b54f6ab55e273317ea5db37  place.def (F9, 6 threads)
   0e0093985b94dc94049e8473f68c2d8d  place.v (C1, 4 threads)
   0e0093985b94dc94049e8473f68c2d8d  place.v (F9, 6 threads)

CI's placement therefore stands for the release's. The stages after
placement were not compared across thread counts. The Makefile's default
is now 6 (``tools/tools.mk``), fixed so that the environment does not
change it, and every layout run of release 1.2 used it.
