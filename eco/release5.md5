5d69d3afdfc1a895e7217013c3b6c79c  build/trim/tile/final.def
2ba278709267386a66f0ea83cf0d93a7  build/metal14/top/final.def
