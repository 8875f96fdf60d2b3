# Release 1.0's lane and top from a clean checkout of 50b2051, as written
# by scripts/layout_sums.py. The ECO leaves the lane as it is and starts
# from the top.
c5734b6507195c14a161c33fe705984d2b7fcbeb9af899f760b8b225f2f5febf  build/fdeq_lane/final.v
a1bcd8cece75d5ec7b5a039a79f2fc749d8952ae6898c2f527cc7f11ed9fd135  build/fdeq_lane/final.def
f21003f777253a7f7ad863ee6907e274b7d8d0fb1f846da7dff4845de7588d14  build/fdeq_lane/final.gds
4ff5019aa0d5a49640e96b4ce10d7d558d1f3c76efd808f9f0401713a6f78903  build/fdeq_lane/views/fdeq_lane.lef
3c182d679a86631811e617c27c6df928c2ea9706cf7ead099fc3e397c86deecb  build/fdeq_slice/final.v
216f7f988c5f5739d05e502595f97f33e2169598ff588d5e2075854b7ae10410  build/fdeq_slice/final.def
02382a06ec6020d673eea559dc9ad0b7ad5142dfa02c54e1f21fd356270c0fed  build/fdeq_slice/final.gds
