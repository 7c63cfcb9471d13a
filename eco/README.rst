ECOs of earlier releases
========================

Later layouts were built anew from rtl/, so neither make nor CI runs the files below. They are kept as they were
committed, and they run only in the tree of the commit named here, where they stand in eco/ and the Makefile of that
commit drives them.

=========  ==================  ==========  ==============================================================
release    folder              commit      change and entry point
=========  ==================  ==========  ==============================================================
1.1        eco/release11       3cfa30c     STATUS bit 11 as an ECO on the routed database of release 1.0
                                           (``make eco``, ``make signoff``; dbe_slice_eco.toml stood in
                                           signoff/)
2.1        eco/release21       7fe8f41     STATUS bit 12 in metal alone, on spare gates of the release 2.0
                                           layout (``make eco``, ``make signoff``)
=========  ==================  ==========  ==============================================================
