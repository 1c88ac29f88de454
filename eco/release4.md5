cc36f569d099cddb86246b580969f61f  build/spare/tile/final.def
f2a4cfdc9fe4156851876bbd0311199e  build/spare/top/final.def
13eb74bb505de212f684d5cc18be9e9a  build/metal/top/final.def
