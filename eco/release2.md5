fa1270eaf1dae34ace919d2e68a8f347  build/eco/tile/final.def
dac76971ebef4f5c1821ebaa912a8eda  build/eco/top/final.def
