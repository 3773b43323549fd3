VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2725000 1748600 ) ;
SPECIALNETS 12 ;
    - _00001_ + USE SIGNAL
      + ROUTED Metal4 200 ( 1470410 494340 ) ( 1470410 507780 )
        NEW Metal3 200 ( 1464480 510300 ) ( 1464480 510720 )
        NEW Metal3 200 ( 1448640 510720 ) ( 1464480 510720 )
        NEW Metal3 200 ( 1464480 510300 ) ( 1468800 510300 )
        NEW Metal3 200 ( 1468800 507780 ) ( 1470410 507780 )
        NEW Metal3 200 ( 1466995 494340 ) ( 1470410 494340 )
        NEW Metal2 200 ( 1468800 508620 ) ( 1468800 510300 )
        NEW Metal2 200 ( 1468800 507780 ) ( 1468800 508620 )
        NEW Metal2 200 ( 1448640 510720 ) ( 1448640 514080 )
        NEW Metal2 200 ( 1448160 514080 ) ( 1448160 516180 )
        NEW Metal2 200 ( 1448160 514080 ) ( 1448640 514080 )
        NEW Metal3 0 ( 1470410 507780 ) Via3_XY
        NEW Metal3 0 ( 1470410 494340 ) Via3_XY
        NEW Metal2 0 ( 1448640 510720 ) Via2_YX
        NEW Metal2 0 ( 1468800 510300 ) Via2_YX
        NEW Metal2 0 ( 1468800 507780 ) Via2_YX
        NEW Metal2 0 ( 1466995 494340 ) Via2_YX
        NEW Metal1 0 ( 1448160 516180 ) Via1_XY
        NEW Metal1 0 ( 1468800 508620 ) Via1_XY
        NEW Metal1 0 ( 1466995 494340 ) Via1_YY
      + RECT Metal2 ( 1466895 494385 ) ( 1467095 494905 ) ;
    - _00002_ + USE SIGNAL
      + ROUTED Metal4 200 ( 1461695 490560 ) ( 1461695 505680 )
        NEW Metal3 200 ( 1461600 505680 ) ( 1461695 505680 )
        NEW Metal3 200 ( 1461695 490560 ) ( 1466880 490560 )
        NEW Metal2 200 ( 1466880 486360 ) ( 1466880 490560 )
        NEW Metal2 200 ( 1461600 505680 ) ( 1461600 508620 )
        NEW Metal3 0 ( 1461695 505680 ) Via3_XY
        NEW Metal3 0 ( 1461695 490560 ) Via3_XY
        NEW Metal2 0 ( 1461600 505680 ) Via2_YX
        NEW Metal2 0 ( 1466880 490560 ) Via2_YX
        NEW Metal1 0 ( 1461600 508620 ) Via1_XY
        NEW Metal1 0 ( 1466880 486360 ) Via1_XY
      + RECT Metal3 ( 1461740 505580 ) ( 1462165 505780 ) ;
    - _00003_ + USE SIGNAL
      + ROUTED Metal3 200 ( 1465440 517860 ) ( 1468320 517860 )
        NEW Metal3 200 ( 1464000 517860 ) ( 1465440 517860 )
        NEW Metal3 200 ( 1467840 511560 ) ( 1474080 511560 )
        NEW Metal2 200 ( 1475520 495180 ) ( 1475520 511140 )
        NEW Metal2 200 ( 1475040 488880 ) ( 1475040 495180 )
        NEW Metal2 200 ( 1474080 511560 ) ( 1474080 511980 )
        NEW Metal2 200 ( 1474080 511140 ) ( 1474080 511560 )
        NEW Metal2 200 ( 1472640 486360 ) ( 1472640 488880 )
        NEW Metal2 200 ( 1468320 516180 ) ( 1468320 517860 )
        NEW Metal2 200 ( 1468320 515760 ) ( 1468320 516180 )
        NEW Metal2 200 ( 1467840 511980 ) ( 1467840 515760 )
        NEW Metal2 200 ( 1467840 511560 ) ( 1467840 511980 )
        NEW Metal2 200 ( 1465440 517860 ) ( 1465440 519540 )
        NEW Metal2 200 ( 1464000 517860 ) ( 1464000 519540 )
        NEW Metal2 200 ( 1467840 515760 ) ( 1468320 515760 )
        NEW Metal2 200 ( 1474080 511140 ) ( 1475520 511140 )
        NEW Metal2 200 ( 1475040 495180 ) ( 1475520 495180 )
        NEW Metal2 200 ( 1474560 488880 ) ( 1475040 488880 )
        NEW Metal2 200 ( 1472640 488880 ) ( 1474560 488880 )
        NEW Metal2 0 ( 1468320 517860 ) Via2_YX
        NEW Metal2 0 ( 1465440 517860 ) Via2_YX
        NEW Metal2 0 ( 1464000 517860 ) Via2_YX
        NEW Metal2 0 ( 1474080 511560 ) Via2_YX
        NEW Metal2 0 ( 1467840 511560 ) Via2_YX
        NEW Metal1 0 ( 1465440 519540 ) Via1_XY
        NEW Metal1 0 ( 1464000 519540 ) Via1_YY
        NEW Metal1 0 ( 1468320 516180 ) Via1_YY
        NEW Metal1 0 ( 1474080 511980 ) Via1_XY
        NEW Metal1 0 ( 1467840 511980 ) Via1_XY
        NEW Metal1 0 ( 1474560 488880 ) Via1_XY
        NEW Metal1 0 ( 1472640 486360 ) Via1_YY
      + RECT Metal2 ( 1474180 511240 ) ( 1474184 511415 )
      + RECT Metal2 ( 1474181 511240 ) ( 1474185 511415 ) ;
    - _00004_ + USE SIGNAL
      + ROUTED Metal4 200 ( 1235105 780780 ) ( 1235105 784140 )
        NEW Metal4 200 ( 1235105 773220 ) ( 1235105 780780 )
        NEW Metal3 200 ( 1235040 784140 ) ( 1235105 784140 )
        NEW Metal3 200 ( 1231200 780780 ) ( 1235105 780780 )
        NEW Metal3 200 ( 1235105 773220 ) ( 1237440 773220 )
        NEW Metal3 200 ( 1235040 773220 ) ( 1235105 773220 )
        NEW Metal2 200 ( 1235040 773220 ) ( 1235040 773640 )
        NEW Metal2 200 ( 1231200 780360 ) ( 1231200 780780 )
        NEW Metal3 0 ( 1235105 784140 ) Via3_XY
        NEW Metal3 0 ( 1235105 780780 ) Via3_XY
        NEW Metal3 0 ( 1235105 773220 ) Via3_XY
        NEW Metal2 0 ( 1235040 784140 ) Via2_YX
        NEW Metal2 0 ( 1231200 780780 ) Via2_YX
        NEW Metal2 0 ( 1237440 773220 ) Via2_YX
        NEW Metal2 0 ( 1235040 773220 ) Via2_YX
        NEW Metal1 0 ( 1235040 784140 ) Via1_YY
        NEW Metal1 0 ( 1231200 780360 ) Via1_XY
        NEW Metal1 0 ( 1235040 773640 ) Via1_XY
        NEW Metal1 0 ( 1237440 773220 ) Via1_XY
      + RECT Metal2 ( 1237340 773265 ) ( 1237540 773785 )
      + RECT Metal3 ( 1235150 784040 ) ( 1235605 784240 )
      + RECT Metal2 ( 1234940 784185 ) ( 1235140 784705 ) ;
    - _00009_ + USE SIGNAL
      + ROUTED Metal2 200 ( 1901280 826560 ) ( 1901280 844200 )
        NEW Metal2 200 ( 1901280 826140 ) ( 1901280 826560 )
        NEW Metal2 200 ( 1900320 826560 ) ( 1901280 826560 )
        NEW Metal1 0 ( 1901280 844200 ) Via1_YY
        NEW Metal1 0 ( 1900320 826560 ) Via1_XY
        NEW Metal1 0 ( 1901280 826140 ) Via1_XY ;
    - _00010_ + USE SIGNAL
      + ROUTED Metal3 200 ( 1953600 793800 ) ( 1953600 794220 )
        NEW Metal3 200 ( 1888320 806820 ) ( 1888320 807240 )
        NEW Metal3 200 ( 1870560 807240 ) ( 1888320 807240 )
        NEW Metal3 200 ( 1888320 806820 ) ( 1914720 806820 )
        NEW Metal3 200 ( 1861920 795480 ) ( 1870080 795480 )
        NEW Metal3 200 ( 1915200 794220 ) ( 1953600 794220 )
        NEW Metal3 200 ( 1953600 793800 ) ( 1964640 793800 )
        NEW Metal2 200 ( 1964640 791700 ) ( 1964640 793800 )
        NEW Metal2 200 ( 1915200 794220 ) ( 1915200 805140 )
        NEW Metal2 200 ( 1914720 805140 ) ( 1914720 806820 )
        NEW Metal2 200 ( 1870560 805980 ) ( 1870560 807240 )
        NEW Metal2 200 ( 1870080 795480 ) ( 1870080 805980 )
        NEW Metal2 200 ( 1870560 805980 ) ( 1870925 805980 )
        NEW Metal2 200 ( 1870080 805980 ) ( 1870560 805980 )
        NEW Metal2 200 ( 1914720 805140 ) ( 1915200 805140 )
        NEW Metal2 0 ( 1870560 807240 ) Via2_YX
        NEW Metal2 0 ( 1914720 806820 ) Via2_YX
        NEW Metal2 0 ( 1870080 795480 ) Via2_YX
        NEW Metal2 0 ( 1861920 795480 ) Via2_YX
        NEW Metal2 0 ( 1915200 794220 ) Via2_YX
        NEW Metal2 0 ( 1964640 793800 ) Via2_YX
        NEW Metal1 0 ( 1914720 806820 ) Via1_YY
        NEW Metal1 0 ( 1870925 805980 ) Via1_YY
        NEW Metal1 0 ( 1861920 795480 ) Via1_XY
        NEW Metal1 0 ( 1964640 791700 ) Via1_XY
      + RECT Metal2 ( 1870660 806080 ) ( 1870824 806125 )
      + RECT Metal2 ( 1870661 806080 ) ( 1870825 806125 )
      + RECT Metal2 ( 1861820 795525 ) ( 1862020 796045 ) ;
    - _00011_ + USE SIGNAL
      + ROUTED Metal4 200 ( 1900765 829920 ) ( 1900765 862680 )
        NEW Metal3 200 ( 1897440 862680 ) ( 1900765 862680 )
        NEW Metal3 200 ( 1901760 829920 ) ( 1902720 829920 )
        NEW Metal3 200 ( 1900765 829920 ) ( 1901760 829920 )
        NEW Metal2 200 ( 1902720 829500 ) ( 1902720 829920 )
        NEW Metal2 200 ( 1901760 829080 ) ( 1901760 829920 )
        NEW Metal2 200 ( 1898400 871920 ) ( 1898400 876120 )
        NEW Metal2 200 ( 1897920 871500 ) ( 1897920 871920 )
        NEW Metal2 200 ( 1897440 876120 ) ( 1897440 893760 )
        NEW Metal2 200 ( 1897440 862680 ) ( 1897440 871500 )
        NEW Metal2 200 ( 1897440 876120 ) ( 1898400 876120 )
        NEW Metal2 200 ( 1897920 871920 ) ( 1898400 871920 )
        NEW Metal2 200 ( 1897440 871500 ) ( 1897920 871500 )
        NEW Metal3 0 ( 1900765 862680 ) Via3_XY
        NEW Metal3 0 ( 1900765 829920 ) Via3_XY
        NEW Metal2 0 ( 1897440 862680 ) Via2_YX
        NEW Metal2 0 ( 1902720 829920 ) Via2_YX
        NEW Metal2 0 ( 1901760 829920 ) Via2_YX
        NEW Metal1 0 ( 1897440 893760 ) Via1_XY
        NEW Metal1 0 ( 1902720 829500 ) Via1_XY
        NEW Metal1 0 ( 1901760 829080 ) Via1_XY ;
    - _00014_ + USE SIGNAL
      + ROUTED Metal3 200 ( 1911360 762300 ) ( 1926720 762300 )
        NEW Metal2 200 ( 1928160 776160 ) ( 1928160 776580 )
        NEW Metal2 200 ( 1927680 774900 ) ( 1927680 776160 )
        NEW Metal2 200 ( 1927200 774060 ) ( 1927200 774900 )
        NEW Metal2 200 ( 1926720 762300 ) ( 1926720 774060 )
        NEW Metal2 200 ( 1911360 761460 ) ( 1911360 762300 )
        NEW Metal2 200 ( 1928160 776580 ) ( 1929120 776580 )
        NEW Metal2 200 ( 1927680 776160 ) ( 1928160 776160 )
        NEW Metal2 200 ( 1927200 774900 ) ( 1927680 774900 )
        NEW Metal2 200 ( 1926720 774060 ) ( 1927200 774060 )
        NEW Metal2 0 ( 1926720 762300 ) Via2_YX
        NEW Metal2 0 ( 1911360 762300 ) Via2_YX
        NEW Metal1 0 ( 1929120 776580 ) Via1_XY
        NEW Metal1 0 ( 1927680 776160 ) Via1_XY
        NEW Metal1 0 ( 1911360 761460 ) Via1_YY ;
    - _00040_ + USE SIGNAL
      + ROUTED Metal3 200 ( 1893120 834960 ) ( 1912800 834960 )
        NEW Metal2 200 ( 1912800 833700 ) ( 1912800 834960 )
        NEW Metal2 200 ( 1893120 837060 ) ( 1893120 851340 )
        NEW Metal2 200 ( 1893120 834960 ) ( 1893120 837060 )
        NEW Metal2 200 ( 1892755 851340 ) ( 1893120 851340 )
        NEW Metal2 0 ( 1912800 834960 ) Via2_YX
        NEW Metal2 0 ( 1893120 834960 ) Via2_YX
        NEW Metal1 0 ( 1892755 851340 ) Via1_YY
        NEW Metal1 0 ( 1893120 837060 ) Via1_YY
        NEW Metal1 0 ( 1912800 833700 ) Via1_XY
      + RECT Metal2 ( 1892855 851195 ) ( 1893019 851240 )
      + RECT Metal2 ( 1892856 851195 ) ( 1893020 851240 ) ;
    - _09905_ + USE SIGNAL
      + ROUTED Metal3 200 ( 713760 822360 ) ( 761735 822360 )
        NEW Metal2 200 ( 761735 821985 ) ( 761735 822360 )
        NEW Metal2 200 ( 713760 822360 ) ( 713760 822780 )
        NEW Metal2 0 ( 761735 822360 ) Via2_YX
        NEW Metal2 0 ( 713760 822360 ) Via2_YX
        NEW Metal1 0 ( 713760 822780 ) Via1_YY
        NEW Metal1 0 ( 761735 821985 ) Via1_s
      + RECT Metal2 ( 761835 822175 ) ( 761840 822215 )
      + RECT Metal2 ( 761630 822175 ) ( 761635 822215 ) ;
    - _11365_ + USE SIGNAL
      + ROUTED Metal3 200 ( 2286255 924000 ) ( 2290560 924000 )
        NEW Metal2 200 ( 2290560 912245 ) ( 2290560 924000 )
        NEW Metal2 200 ( 2286255 924000 ) ( 2286255 924345 )
        NEW Metal2 0 ( 2290560 924000 ) Via2_YX
        NEW Metal2 0 ( 2286255 924000 ) Via2_YX
        NEW Metal1 0 ( 2286255 924345 ) Via1_s
        NEW Metal1 0 ( 2290560 912245 ) Via1_XY
      + RECT Metal2 ( 2286355 924145 ) ( 2286360 924155 )
      + RECT Metal2 ( 2286150 924145 ) ( 2286155 924155 ) ;
    - _16292_ + USE SIGNAL
      + ROUTED Metal3 200 ( 441120 682080 ) ( 481415 682080 )
        NEW Metal2 200 ( 481415 682080 ) ( 481415 682455 )
        NEW Metal2 200 ( 441120 681660 ) ( 441120 682080 )
        NEW Metal2 0 ( 481415 682080 ) Via2_YX
        NEW Metal2 0 ( 441120 682080 ) Via2_YX
        NEW Metal1 0 ( 481415 682455 ) Via1_s
        NEW Metal1 0 ( 441120 681660 ) Via1_YY
      + RECT Metal2 ( 481515 682225 ) ( 481520 682265 )
      + RECT Metal2 ( 481310 682225 ) ( 481315 682265 ) ;
END SPECIALNETS
NETS 2 ;
    - hold_case_route_a + USE SIGNAL ;
    - hold_case_route_b + USE CLOCK ;
END NETS
END DESIGN
