ed7b4cc8a9727953afaadcf6f0329d5b  build/recover20/tile/final.def
f3d932c696786bdbf76e76dd09078429  build/bumps21/top/final.def
