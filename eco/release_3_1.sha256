# Release 3.1's tile and top GDS, as make builds them at commit 8d7d8df; written with
# sha256sum build/trig_tile/final/trig_tile.gds build/trig_top/final/trig_top.gds
0f02680fa8f40e40cd6f82ad4f55ea8ae9323e7d41aff4e9b45e1f8e9b2cba53  build/trig_tile/final/trig_tile.gds
952cadc3f37936dc9ea8ce2ac7b1ed0cc256f18de242ddde5ed46d957e2ee336  build/trig_top/final/trig_top.gds
