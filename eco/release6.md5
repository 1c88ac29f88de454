158e4f3395e8ddfc3b76e7f46f359b62  build/recover15/tile/final.def
839a084a302384751eef407abf624b54  build/metal15/top/final.def
