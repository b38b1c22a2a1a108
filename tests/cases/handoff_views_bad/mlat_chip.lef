VERSION 5.8 ;
MACRO mlat_chip
END mlat_chip
END LIBRARY
