ed7b4cc8a9727953afaadcf6f0329d5b  build/recover20/tile/final.def
d6e28b8b88ef05ee620784b6342fa950  build/recover20/top/final.def
