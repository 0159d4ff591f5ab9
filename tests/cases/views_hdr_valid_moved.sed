# hdr_valid moved to M5 on the north edge of the abstract
/^  PIN hdr_valid$/,/^  END hdr_valid$/{
s/LAYER M4 ;/LAYER M5 ;/
s/RECT  0 122.256 0.084 122.28 ;/RECT  40.0 135.996 40.024 136.08 ;/
}

# M9 obstructed over the whole outline
/^    LAYER M8 ;$/i\
    LAYER M9 ;\
     RECT  0 0 267.894 136.08 ;
