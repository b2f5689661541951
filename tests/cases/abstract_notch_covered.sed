# the M5 obstruction over the whole bounding box, as write_abstract_lef gives it, so that it covers the notch
/^    LAYER M5 ;/,/^    LAYER M6 ;/{
  /RECT/c\     RECT  0.000 0.000 240.192 160.110 ;
}
