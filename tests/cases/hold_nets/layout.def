VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2725000 1748600 ) ;
SPECIALNETS 0 ;
END SPECIALNETS
NETS 14 ;
    - _00001_ + USE SIGNAL
      + ROUTED Metal2 ( 1466995 494340 ) RECT ( -100 45 100 565 ) 
      NEW Metal4 ( 1470410 494340 ) ( * 507780 )
      NEW Metal3 ( 1464480 510300 ) ( * 510720 )
      NEW Metal3 ( 1448640 510720 ) ( 1464480 * )
      NEW Metal3 ( 1464480 510300 ) ( 1468800 * )
      NEW Metal3 ( 1468800 507780 ) ( 1470410 * )
      NEW Metal3 ( 1466995 494340 ) ( 1470410 * )
      NEW Metal2 ( 1468800 508620 ) ( * 510300 )
      NEW Metal2 ( 1468800 507780 ) ( * 508620 )
      NEW Metal2 ( 1448640 510720 ) ( * 514080 )
      NEW Metal2 ( 1448160 514080 ) ( * 516180 )
      NEW Metal2 ( 1448160 514080 ) ( 1448640 * )
      NEW Metal3 ( 1470410 507780 ) Via3_XY
      NEW Metal3 ( 1470410 494340 ) Via3_XY
      NEW Metal2 ( 1448640 510720 ) Via2_YX
      NEW Metal2 ( 1468800 510300 ) Via2_YX
      NEW Metal2 ( 1468800 507780 ) Via2_YX
      NEW Metal2 ( 1466995 494340 ) Via2_YX
      NEW Metal1 ( 1448160 516180 ) Via1_XY
      NEW Metal1 ( 1468800 508620 ) Via1_XY
      NEW Metal1 ( 1466995 494340 ) Via1_YY ;
    - _00002_ + USE SIGNAL
      + ROUTED Metal3 ( 1461695 505680 ) RECT ( 45 -100 470 100 ) 
      NEW Metal4 ( 1461695 490560 ) ( * 505680 )
      NEW Metal3 ( 1461600 505680 ) ( 1461695 * )
      NEW Metal3 ( 1461695 490560 ) ( 1466880 * )
      NEW Metal2 ( 1466880 486360 ) ( * 490560 )
      NEW Metal2 ( 1461600 505680 ) ( * 508620 )
      NEW Metal3 ( 1461695 505680 ) Via3_XY
      NEW Metal3 ( 1461695 490560 ) Via3_XY
      NEW Metal2 ( 1461600 505680 ) Via2_YX
      NEW Metal2 ( 1466880 490560 ) Via2_YX
      NEW Metal1 ( 1461600 508620 ) Via1_XY
      NEW Metal1 ( 1466880 486360 ) Via1_XY ;
    - _00003_ + USE SIGNAL
      + ROUTED Metal2 ( 1474085 511140 ) RECT ( 95 100 100 275 ) 
      NEW Metal3 ( 1465440 517860 ) ( 1468320 * )
      NEW Metal3 ( 1464000 517860 ) ( 1465440 * )
      NEW Metal3 ( 1467840 511560 ) ( 1474080 * )
      NEW Metal2 ( 1475520 495180 ) ( * 511140 )
      NEW Metal2 ( 1475040 488880 ) ( * 495180 )
      NEW Metal2 ( 1474080 511560 ) ( * 511980 )
      NEW Metal2 ( 1474080 511140 ) ( * 511560 )
      NEW Metal2 ( 1472640 486360 ) ( * 488880 )
      NEW Metal2 ( 1468320 516180 ) ( * 517860 )
      NEW Metal2 ( 1468320 515760 ) ( * 516180 )
      NEW Metal2 ( 1467840 511980 ) ( * 515760 )
      NEW Metal2 ( 1467840 511560 ) ( * 511980 )
      NEW Metal2 ( 1465440 517860 ) ( * 519540 )
      NEW Metal2 ( 1464000 517860 ) ( * 519540 )
      NEW Metal2 ( 1467840 515760 ) ( 1468320 * )
      NEW Metal2 ( 1474080 511140 ) ( 1475520 * )
      NEW Metal2 ( 1475040 495180 ) ( 1475520 * )
      NEW Metal2 ( 1474560 488880 ) ( 1475040 * )
      NEW Metal2 ( 1472640 488880 ) ( 1474560 * )
      NEW Metal2 ( 1468320 517860 ) Via2_YX
      NEW Metal2 ( 1465440 517860 ) Via2_YX
      NEW Metal2 ( 1464000 517860 ) Via2_YX
      NEW Metal2 ( 1474080 511560 ) Via2_YX
      NEW Metal2 ( 1467840 511560 ) Via2_YX
      NEW Metal1 ( 1465440 519540 ) Via1_XY
      NEW Metal1 ( 1464000 519540 ) Via1_YY
      NEW Metal1 ( 1468320 516180 ) Via1_YY
      NEW Metal1 ( 1474080 511980 ) Via1_XY
      NEW Metal1 ( 1467840 511980 ) Via1_XY
      NEW Metal1 ( 1474560 488880 ) Via1_XY
      NEW Metal1 ( 1472640 486360 ) Via1_YY ;
    - _00004_ + USE SIGNAL
      + ROUTED Metal2 ( 1237440 773220 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 ( 1235105 784140 ) RECT ( 45 -100 500 100 ) 
      NEW Metal2 ( 1235040 784140 ) RECT ( -100 45 100 565 ) 
      NEW Metal4 ( 1235105 780780 ) ( * 784140 )
      NEW Metal4 ( 1235105 773220 ) ( * 780780 )
      NEW Metal3 ( 1235040 784140 ) ( 1235105 * )
      NEW Metal3 ( 1231200 780780 ) ( 1235105 * )
      NEW Metal3 ( 1235105 773220 ) ( 1237440 * )
      NEW Metal3 ( 1235040 773220 ) ( 1235105 * )
      NEW Metal2 ( 1235040 773220 ) ( * 773640 )
      NEW Metal2 ( 1231200 780360 ) ( * 780780 )
      NEW Metal3 ( 1235105 784140 ) Via3_XY
      NEW Metal3 ( 1235105 780780 ) Via3_XY
      NEW Metal3 ( 1235105 773220 ) Via3_XY
      NEW Metal2 ( 1235040 784140 ) Via2_YX
      NEW Metal2 ( 1231200 780780 ) Via2_YX
      NEW Metal2 ( 1237440 773220 ) Via2_YX
      NEW Metal2 ( 1235040 773220 ) Via2_YX
      NEW Metal1 ( 1235040 784140 ) Via1_YY
      NEW Metal1 ( 1231200 780360 ) Via1_XY
      NEW Metal1 ( 1235040 773640 ) Via1_XY
      NEW Metal1 ( 1237440 773220 ) Via1_XY ;
    - _00009_ + USE SIGNAL
      + ROUTED Metal2 ( 1901280 826560 ) ( * 844200 )
      NEW Metal2 ( 1901280 826140 ) ( * 826560 )
      NEW Metal2 ( 1900320 826560 ) ( 1901280 * )
      NEW Metal1 ( 1901280 844200 ) Via1_YY
      NEW Metal1 ( 1900320 826560 ) Via1_XY
      NEW Metal1 ( 1901280 826140 ) Via1_XY ;
    - _00010_ + USE SIGNAL
      + ROUTED Metal2 ( 1870925 805980 ) RECT ( -265 100 -100 145 ) 
      NEW Metal2 ( 1861920 795480 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 ( 1953600 793800 ) ( * 794220 )
      NEW Metal3 ( 1888320 806820 ) ( * 807240 )
      NEW Metal3 ( 1870560 807240 ) ( 1888320 * )
      NEW Metal3 ( 1888320 806820 ) ( 1914720 * )
      NEW Metal3 ( 1861920 795480 ) ( 1870080 * )
      NEW Metal3 ( 1915200 794220 ) ( 1953600 * )
      NEW Metal3 ( 1953600 793800 ) ( 1964640 * )
      NEW Metal2 ( 1964640 791700 ) ( * 793800 )
      NEW Metal2 ( 1915200 794220 ) ( * 805140 )
      NEW Metal2 ( 1914720 805140 ) ( * 806820 )
      NEW Metal2 ( 1870560 805980 ) ( * 807240 )
      NEW Metal2 ( 1870080 795480 ) ( * 805980 )
      NEW Metal2 ( 1870560 805980 ) ( 1870925 * )
      NEW Metal2 ( 1870080 805980 ) ( 1870560 * )
      NEW Metal2 ( 1914720 805140 ) ( 1915200 * )
      NEW Metal2 ( 1870560 807240 ) Via2_YX
      NEW Metal2 ( 1914720 806820 ) Via2_YX
      NEW Metal2 ( 1870080 795480 ) Via2_YX
      NEW Metal2 ( 1861920 795480 ) Via2_YX
      NEW Metal2 ( 1915200 794220 ) Via2_YX
      NEW Metal2 ( 1964640 793800 ) Via2_YX
      NEW Metal1 ( 1914720 806820 ) Via1_YY
      NEW Metal1 ( 1870925 805980 ) Via1_YY
      NEW Metal1 ( 1861920 795480 ) Via1_XY
      NEW Metal1 ( 1964640 791700 ) Via1_XY ;
    - _00011_ + USE SIGNAL
      + ROUTED Metal4 ( 1900765 829920 ) ( * 862680 )
      NEW Metal3 ( 1897440 862680 ) ( 1900765 * )
      NEW Metal3 ( 1901760 829920 ) ( 1902720 * )
      NEW Metal3 ( 1900765 829920 ) ( 1901760 * )
      NEW Metal2 ( 1902720 829500 ) ( * 829920 )
      NEW Metal2 ( 1901760 829080 ) ( * 829920 )
      NEW Metal2 ( 1898400 871920 ) ( * 876120 )
      NEW Metal2 ( 1897920 871500 ) ( * 871920 )
      NEW Metal2 ( 1897440 876120 ) ( * 893760 )
      NEW Metal2 ( 1897440 862680 ) ( * 871500 )
      NEW Metal2 ( 1897440 876120 ) ( 1898400 * )
      NEW Metal2 ( 1897920 871920 ) ( 1898400 * )
      NEW Metal2 ( 1897440 871500 ) ( 1897920 * )
      NEW Metal3 ( 1900765 862680 ) Via3_XY
      NEW Metal3 ( 1900765 829920 ) Via3_XY
      NEW Metal2 ( 1897440 862680 ) Via2_YX
      NEW Metal2 ( 1902720 829920 ) Via2_YX
      NEW Metal2 ( 1901760 829920 ) Via2_YX
      NEW Metal1 ( 1897440 893760 ) Via1_XY
      NEW Metal1 ( 1902720 829500 ) Via1_XY
      NEW Metal1 ( 1901760 829080 ) Via1_XY ;
    - _00014_ + USE SIGNAL
      + ROUTED Metal3 ( 1911360 762300 ) ( 1926720 * )
      NEW Metal2 ( 1928160 776160 ) ( * 776580 )
      NEW Metal2 ( 1927680 774900 ) ( * 776160 )
      NEW Metal2 ( 1927200 774060 ) ( * 774900 )
      NEW Metal2 ( 1926720 762300 ) ( * 774060 )
      NEW Metal2 ( 1911360 761460 ) ( * 762300 )
      NEW Metal2 ( 1928160 776580 ) ( 1929120 * )
      NEW Metal2 ( 1927680 776160 ) ( 1928160 * )
      NEW Metal2 ( 1927200 774900 ) ( 1927680 * )
      NEW Metal2 ( 1926720 774060 ) ( 1927200 * )
      NEW Metal2 ( 1926720 762300 ) Via2_YX
      NEW Metal2 ( 1911360 762300 ) Via2_YX
      NEW Metal1 ( 1929120 776580 ) Via1_XY
      NEW Metal1 ( 1927680 776160 ) Via1_XY
      NEW Metal1 ( 1911360 761460 ) Via1_YY ;
    - _00040_ + USE SIGNAL
      + ROUTED Metal2 ( 1893120 851320 ) RECT ( -265 -125 -100 -80 ) 
      NEW Metal3 ( 1893120 834960 ) ( 1912800 * )
      NEW Metal2 ( 1912800 833700 ) ( * 834960 )
      NEW Metal2 ( 1893120 837060 ) ( * 851340 )
      NEW Metal2 ( 1893120 834960 ) ( * 837060 )
      NEW Metal2 ( 1892755 851340 ) ( 1893120 * )
      NEW Metal2 ( 1912800 834960 ) Via2_YX
      NEW Metal2 ( 1893120 834960 ) Via2_YX
      NEW Metal1 ( 1892755 851340 ) Via1_YY
      NEW Metal1 ( 1893120 837060 ) Via1_YY
      NEW Metal1 ( 1912800 833700 ) Via1_XY ;
    - _09905_ + USE SIGNAL
      + ROUTED Metal2 ( 761735 821985 ) RECT ( 100 190 105 230 ) 
      NEW Metal2 ( 761735 821985 ) RECT ( -105 190 -100 230 ) 
      NEW Metal3 ( 713760 822360 ) ( 761735 * )
      NEW Metal2 ( 761735 821985 ) ( * 822360 )
      NEW Metal2 ( 713760 822360 ) ( * 822780 )
      NEW Metal2 ( 761735 822360 ) Via2_YX
      NEW Metal2 ( 713760 822360 ) Via2_YX
      NEW Metal1 ( 713760 822780 ) Via1_YY
      NEW Metal1 ( 761735 821985 ) Via1_s ;
    - _11365_ + USE SIGNAL
      + ROUTED Metal2 ( 2286255 924000 ) RECT ( 100 145 105 155 ) 
      NEW Metal2 ( 2286255 924000 ) RECT ( -105 145 -100 155 ) 
      NEW Metal3 ( 2286255 924000 ) ( 2290560 * )
      NEW Metal2 ( 2290560 912245 ) ( * 924000 )
      NEW Metal2 ( 2286255 924000 ) ( * 924345 )
      NEW Metal2 ( 2290560 924000 ) Via2_YX
      NEW Metal2 ( 2286255 924000 ) Via2_YX
      NEW Metal1 ( 2286255 924345 ) Via1_s
      NEW Metal1 ( 2290560 912245 ) Via1_XY ;
    - _16292_ + USE SIGNAL
      + ROUTED Metal2 ( 481415 682080 ) RECT ( 100 145 105 185 ) 
      NEW Metal2 ( 481415 682080 ) RECT ( -105 145 -100 185 ) 
      NEW Metal3 ( 441120 682080 ) ( 481415 * )
      NEW Metal2 ( 481415 682080 ) ( * 682455 )
      NEW Metal2 ( 441120 681660 ) ( * 682080 )
      NEW Metal2 ( 481415 682080 ) Via2_YX
      NEW Metal2 ( 441120 682080 ) Via2_YX
      NEW Metal1 ( 481415 682455 ) Via1_s
      NEW Metal1 ( 441120 681660 ) Via1_YY ;
    - hold_case_route_a + USE SIGNAL ;
    - hold_case_route_b + USE CLOCK ;
END NETS
END DESIGN
