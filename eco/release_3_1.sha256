# Release 3.1's tile and top GDS, as make builds them at commit 2907030; written with
# sha256sum build/trig_tile/final/trig_tile.gds build/trig_top/final/trig_top.gds
fc029cd1b26592242cc28fd51be49fb3bc0e2280c558ba9065a6402f8b326fc2  build/trig_tile/final/trig_tile.gds
ff01ab45844e6c19aee2b19324d489718cd2c2a57a65828b15057776eabfc0f0  build/trig_top/final/trig_top.gds
