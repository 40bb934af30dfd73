Top seventh build: on the slice rebuilt on a second new machine (unfinished)
============================================================================

The machine was replaced, and with it the sixth build. The top was built again from the committed files (commit
5c13469, the flow of d9f3a2d) in a build folder of its own, at 6 threads, beside the slice's rebuild
(runs/rmc_slice_eco.rst). To start before the slice's final views, its placement, tree and routing ran on the slice's
tree-stage views (``make VIEW_STAGE=cts views-rmc_slice``, then ``make VIEW_STAGE=cts ROUTE_SETUP_WAIVED=1
route-nikau_rmc``); its ECO was then started by hand on the slice's final views, as the ECO stage's recipe runs it.

- Synthesis: 43,362 cells, as before.
- Placement: setup -62.3 ps (TNS -82.6 ps), 125,491 um2 at 53%, the figures of the earlier tree-stage trial on such
  views. Picture: nikau_rmc_place7.png.
- Tree stage: setup -136.3 ps (TNS -2,758.0 ps), hold -86.7 ps in the flow mode with both corners loaded; the clock
  at SS 431.4 to 660.5 ps (skew 229.1 ps), at FF 282.4 to 442.8 ps (skew 160.4 ps); 126,866 um2.
- Global route: no overflow, 994,817 um; setup on estimates -229.4 ps (TNS -6,243.7 ps), worst ``rst_n`` into
  ``rx_ready``; the gate of 30 ps waived for this pass.
- Detailed route: clean after five iterations (17,583, 1,906, 1,011, 12, 0), 1 hour 8 minutes at 6 threads, 12.9 GB
  at its peak.
- ECO, first round, on the slice's final views: at the start, three corners extracted, setup -115.8 ps (116
  endpoints), hold -85.7 ps (681), 322 slew violators, 65 clock pins over 55 ps at TT (worst 126.2 ps). 15 clock
  drivers changed, 122 signal drivers grown, 58 nets split; 286 port registers more than 30 ps early went to none with
  100 delay cells, 133 stay more than 30 ps late (register mean 530.4 ps at SS). The setup repair ended at -109.5 ps
  (18 endpoints; worst the list fetch's cloned high gate's enable). The hold sessions were running when this record
  was written, at the session's end; no result of the ECO, no final stage and no sign-off of this build exist.

The setup at the start of the ECO is 69 ps worse than the sixth build's (-46.7 ps), which was placed and clocked on
the slice's final views; the tree-stage views carry about 40 ps more slice latency, to which this tree was balanced.
