f989327d1dca96424fbe3e047802b137  build/recovery/tile/final.def
2feac44e31a7e92b7f55ccedae9f7867  build/recovery/top/final.def
