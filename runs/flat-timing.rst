Flat timing and clock report with the top's clock feed
======================================================

``make flat-timing clock-report`` (flow/flat.mk) was run on the top after its
tree (b39defb, on the routed views of the partitions of fae1837) with the
composer's final layout of 004253e and the slice's of fae1837 linked in, each
partition with its extracted parasitics and the top with its placement
estimate, since the top is not routed. The composer linked in is newer than
the view that the top was built against; its ports are the same. The figures
are therefore provisional. Full reports: runs/flat/timing-b39defb.txt and
runs/flat/clock_report-b39defb.txt.

.. list-table:: Mean clock arrival at the registers, slow corner
   :header-rows: 1

   * - Level
     - Layouts of b9578e8, no feed
     - b39defb with the feed
   * - top
     - 480.6 ps
     - 819.6 ps
   * - composer
     - 844.3 ps
     - 786.2 ps
   * - slices
     - 845.3 to 861.5 ps
     - 757.4 to 778.4 ps
   * - skew between the levels' means
     - 380.9 ps
     - 62.2 ps (23.2 ps at the fast corner)

The partitions now stand 33 to 62 ps ahead of the top at the slow corner,
because their routed insertion (about 370 to 390 ps from the pin) falls short
of the 410 ps target that the top's pads were set to.

.. list-table:: Flat timing, worst slack
   :header-rows: 1

   * - Scene
     - Setup
     - Hold
   * - func, SS
     - -212.2 ps (``rst_n`` into a slice's reset synchronizer)
     - +2.6 ps
   * - bist, SS
     - -12.4 ps
     - -184.2 ps (``u_slice1`` ``rsp_tag`` into the reorder buffer)
   * - func, FF
     - +104.3 ps
     - -6.0 ps
   * - bist, FF
     - +158.5 ps
     - -98.0 ps

Open: the hold misses from the slices into the reorder buffer appear in bist
and shift only. On the worst of them the six repeaters of slice 1's clock feed
each drive 1.6 fF and take 18.6 ps, so the slice's clock pin is reached at
137.5 ps, where the tree step, with the wires estimated, put it at 383 ps. The
top's parasitics from its placement estimate seem to miss the wires of the
feed chains, which would make every partition look early; this is not yet
confirmed, and func, read from the same file, holds at +2.6 ps; the setup miss on
``rst_n`` is an input budget of an asynchronous pin timed into a
synchronizer's first stage. Both are listed in signoff/pending until the top
is routed and the run is repeated on its own views.
