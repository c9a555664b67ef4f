0122517d07ee1b2191fc28ece2855164e1c03cb65c08ce97098b1b7bcb7ebf5d  build/bf_tile/results/asap7/bf_tile/base/6_final.def
8abc90a588e9ffce9081c4c8c1c5e289f6cfd61e0fed91b5680309e797070e4f  build/bf_tile/results/asap7/bf_tile/base/6_final.v
a5924fd49814ad65870a0b2cce88c220f8732e5fc57a4a2c6a2884f700317ee5  build/bf_tile/results/asap7/bf_tile/base/bf_tile.lef
71943ee0da17cce52abaf869bb2b0b7fde0149ad9bd7abca09f1fd0ea94ce3b7  build/bf_tile/results/asap7/bf_tile/base/bf_tile_slow.lib
6edcc3400af4e0b49f3ad22374cb2209a8bcc8ca340e330b53c071617f6cbc96  build/bf_tile/results/asap7/bf_tile/base/bf_tile_typical.lib
e123d862b44b1efabaee1c67f166bf8d9a78d94eeffcaa289f908d4a6aa2bb6d  build/bf_tile/results/asap7/bf_tile/base/bf_tile_fast.lib
7647c259f1418901ffc9f499bf6c5b014c8ce736a8a477bfe8ae0ebb8858dd54  build/bf_ring/results/asap7/bf_ring/eco/6_final.def
