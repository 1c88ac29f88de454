850491ccd4c89abbf28e162675f82097  build/tile/final.def
1f38bb7ea7c99b4402b95309e124a2c2  build/top/final.def
