.. ===========================================================================
.. 020-stepping-base.rst : the released 1.1 layout rebuilt for the stepping
.. ===========================================================================

========================================================
Run 020: the release 1.1 layout rebuilt for the stepping
========================================================

The release 1.2 stepping is made on the released 1.1 die, so its first
step rebuilds the 1.1 layout from the committed 1.1 sources and compares
it with the released one. The reference was taken from a clean checkout
of the release 1.1 commit 2f5c071 (its sources equal those of commit
080865a, whose figures were recorded; only the README and two run
records differ), built with ``make gds`` and an empty HOME in 77 s with
eight threads.

SHA-256 of the routed DEF: eb594fe864d3c36c2bebd775aa1fbb8b03a4ec586c21e637edab2f7e4f819338

The stepping's make compares the rebuilt routed DEF with this checksum
and stops before the patch on a mismatch. A second build in the working
checkout gave the same checksum. The GDS carries the date of the build
in its record headers, so it is compared by layer instead of by file:
the working build's GDS and the clean build's differ on none of their 51
layers (``make gds-xor`` with both files).
