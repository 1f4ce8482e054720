# Release 1.2's routed layouts (run routed-10, commit 1f2b7e4), the base
# that the ECO edits. Written with sha256sum from that run's results folder.
15c7d547e078f9479dcc5f48d9b6efa5d3360c7ea6cbdf4d9d65b751f2e39a7f  fce_top/base/6_final.def
c359e4ea560b3eac7e6002bcdd87a5f48b1bcc17c65b0502cb8d0280bdaf65cc  fce_top/base/6_final.v
cb3df429d31dbf0b5be9a642da8f7fae55a7e8ae92b5b14416a6d1dfc84873c4  fce_rx/base/6_final.def
96d90d9e19166ac07ff511f4750f7689bb7e2c8e301c137f15d8405a9a0c93d5  fce_rx/base/6_final.v
