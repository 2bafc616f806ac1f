VERSION 5.8 ;
# Written by tests/cases/make_check_spares_case.py.
# The top of the 35 um case: its own spares on a 35 um grid along the band.
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 955800 191160 ) ;
ROW ROW_624 asap7sc7p5t 1080 169560 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_625 asap7sc7p5t 1080 169830 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_626 asap7sc7p5t 1080 170100 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_627 asap7sc7p5t 1080 170370 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_628 asap7sc7p5t 1080 170640 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_629 asap7sc7p5t 1080 170910 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_630 asap7sc7p5t 1080 171180 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_631 asap7sc7p5t 1080 171450 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_632 asap7sc7p5t 1080 171720 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_633 asap7sc7p5t 1080 171990 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_634 asap7sc7p5t 1080 172260 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_635 asap7sc7p5t 1080 172530 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_636 asap7sc7p5t 1080 172800 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_637 asap7sc7p5t 1080 173070 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_638 asap7sc7p5t 1080 173340 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_639 asap7sc7p5t 1080 173610 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_640 asap7sc7p5t 1080 173880 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_641 asap7sc7p5t 1080 174150 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_642 asap7sc7p5t 1080 174420 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_643 asap7sc7p5t 1080 174690 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_644 asap7sc7p5t 1080 174960 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_645 asap7sc7p5t 1080 175230 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_646 asap7sc7p5t 1080 175500 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_647 asap7sc7p5t 1080 175770 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_648 asap7sc7p5t 1080 176040 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_649 asap7sc7p5t 1080 176310 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_650 asap7sc7p5t 1080 176580 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_651 asap7sc7p5t 1080 176850 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_652 asap7sc7p5t 1080 177120 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_653 asap7sc7p5t 1080 177390 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_654 asap7sc7p5t 1080 177660 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_655 asap7sc7p5t 1080 177930 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_656 asap7sc7p5t 1080 178200 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_657 asap7sc7p5t 1080 178470 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_658 asap7sc7p5t 1080 178740 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_659 asap7sc7p5t 1080 179010 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_660 asap7sc7p5t 1080 179280 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_661 asap7sc7p5t 1080 179550 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_662 asap7sc7p5t 1080 179820 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_663 asap7sc7p5t 1080 180090 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_664 asap7sc7p5t 1080 180360 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_665 asap7sc7p5t 1080 180630 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_666 asap7sc7p5t 1080 180900 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_667 asap7sc7p5t 1080 181170 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_668 asap7sc7p5t 1080 181440 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_669 asap7sc7p5t 1080 181710 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_670 asap7sc7p5t 1080 181980 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_671 asap7sc7p5t 1080 182250 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_672 asap7sc7p5t 1080 182520 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_673 asap7sc7p5t 1080 182790 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_674 asap7sc7p5t 1080 183060 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_675 asap7sc7p5t 1080 183330 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_676 asap7sc7p5t 1080 183600 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_677 asap7sc7p5t 1080 183870 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_678 asap7sc7p5t 1080 184140 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_679 asap7sc7p5t 1080 184410 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_680 asap7sc7p5t 1080 184680 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_681 asap7sc7p5t 1080 184950 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_682 asap7sc7p5t 1080 185220 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_683 asap7sc7p5t 1080 185490 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_684 asap7sc7p5t 1080 185760 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_685 asap7sc7p5t 1080 186030 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_686 asap7sc7p5t 1080 186300 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_687 asap7sc7p5t 1080 186570 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_688 asap7sc7p5t 1080 186840 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_689 asap7sc7p5t 1080 187110 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_690 asap7sc7p5t 1080 187380 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_691 asap7sc7p5t 1080 187650 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_692 asap7sc7p5t 1080 187920 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_693 asap7sc7p5t 1080 188190 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_694 asap7sc7p5t 1080 188460 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_695 asap7sc7p5t 1080 188730 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_696 asap7sc7p5t 1080 189000 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_697 asap7sc7p5t 1080 189270 FS DO 17660 BY 1 STEP 54 0 ;
ROW ROW_698 asap7sc7p5t 1080 189540 N DO 17660 BY 1 STEP 54 0 ;
ROW ROW_699 asap7sc7p5t 1080 189810 FS DO 17660 BY 1 STEP 54 0 ;
COMPONENTS 197 ;
    - u_slice_0 mcr_slice + FIXED ( 1728 1080 ) N ;
    - u_slice_1 mcr_slice + FIXED ( 121392 1080 ) N ;
    - u_slice_2 mcr_slice + FIXED ( 241056 1080 ) N ;
    - u_slice_3 mcr_slice + FIXED ( 360720 1080 ) N ;
    - u_slice_4 mcr_slice + FIXED ( 480384 1080 ) N ;
    - u_slice_5 mcr_slice + FIXED ( 600048 1080 ) N ;
    - u_slice_6 mcr_slice + FIXED ( 719712 1080 ) N ;
    - u_slice_7 mcr_slice + FIXED ( 839376 1080 ) N ;
    - spare_n00_0 SDFHx1_ASAP7_75t_L + PLACED ( 17905 179550 ) N ;
    - spare_n00_1 NAND2x1_ASAP7_75t_L + PLACED ( 17905 180090 ) N ;
    - spare_n00_2 NOR2x1_ASAP7_75t_L + PLACED ( 18229 180090 ) N ;
    - spare_n00_3 INVx1_ASAP7_75t_L + PLACED ( 18553 180090 ) N ;
    - spare_n00_4 AOI21x1_ASAP7_75t_L + PLACED ( 18715 180090 ) N ;
    - spare_n00_5 XOR2x1_ASAP7_75t_L + PLACED ( 19147 180090 ) N ;
    - spare_n00_tie TIELOx1_ASAP7_75t_L + PLACED ( 19795 180090 ) N ;
    - spare_n01_0 SDFHx1_ASAP7_75t_L + PLACED ( 52905 179550 ) N ;
    - spare_n01_1 NAND2x1_ASAP7_75t_L + PLACED ( 52905 180090 ) N ;
    - spare_n01_2 NOR2x1_ASAP7_75t_L + PLACED ( 53229 180090 ) N ;
    - spare_n01_3 INVx1_ASAP7_75t_L + PLACED ( 53553 180090 ) N ;
    - spare_n01_4 AOI21x1_ASAP7_75t_L + PLACED ( 53715 180090 ) N ;
    - spare_n01_5 XOR2x1_ASAP7_75t_L + PLACED ( 54147 180090 ) N ;
    - spare_n01_tie TIELOx1_ASAP7_75t_L + PLACED ( 54795 180090 ) N ;
    - spare_n02_0 SDFHx1_ASAP7_75t_L + PLACED ( 87905 179550 ) N ;
    - spare_n02_1 NAND2x1_ASAP7_75t_L + PLACED ( 87905 180090 ) N ;
    - spare_n02_2 NOR2x1_ASAP7_75t_L + PLACED ( 88229 180090 ) N ;
    - spare_n02_3 INVx1_ASAP7_75t_L + PLACED ( 88553 180090 ) N ;
    - spare_n02_4 AOI21x1_ASAP7_75t_L + PLACED ( 88715 180090 ) N ;
    - spare_n02_5 XOR2x1_ASAP7_75t_L + PLACED ( 89147 180090 ) N ;
    - spare_n02_tie TIELOx1_ASAP7_75t_L + PLACED ( 89795 180090 ) N ;
    - spare_n03_0 SDFHx1_ASAP7_75t_L + PLACED ( 122905 179550 ) N ;
    - spare_n03_1 NAND2x1_ASAP7_75t_L + PLACED ( 122905 180090 ) N ;
    - spare_n03_2 NOR2x1_ASAP7_75t_L + PLACED ( 123229 180090 ) N ;
    - spare_n03_3 INVx1_ASAP7_75t_L + PLACED ( 123553 180090 ) N ;
    - spare_n03_4 AOI21x1_ASAP7_75t_L + PLACED ( 123715 180090 ) N ;
    - spare_n03_5 XOR2x1_ASAP7_75t_L + PLACED ( 124147 180090 ) N ;
    - spare_n03_tie TIELOx1_ASAP7_75t_L + PLACED ( 124795 180090 ) N ;
    - spare_n04_0 SDFHx1_ASAP7_75t_L + PLACED ( 157905 179550 ) N ;
    - spare_n04_1 NAND2x1_ASAP7_75t_L + PLACED ( 157905 180090 ) N ;
    - spare_n04_2 NOR2x1_ASAP7_75t_L + PLACED ( 158229 180090 ) N ;
    - spare_n04_3 INVx1_ASAP7_75t_L + PLACED ( 158553 180090 ) N ;
    - spare_n04_4 AOI21x1_ASAP7_75t_L + PLACED ( 158715 180090 ) N ;
    - spare_n04_5 XOR2x1_ASAP7_75t_L + PLACED ( 159147 180090 ) N ;
    - spare_n04_tie TIELOx1_ASAP7_75t_L + PLACED ( 159795 180090 ) N ;
    - spare_n05_0 SDFHx1_ASAP7_75t_L + PLACED ( 192905 179550 ) N ;
    - spare_n05_1 NAND2x1_ASAP7_75t_L + PLACED ( 192905 180090 ) N ;
    - spare_n05_2 NOR2x1_ASAP7_75t_L + PLACED ( 193229 180090 ) N ;
    - spare_n05_3 INVx1_ASAP7_75t_L + PLACED ( 193553 180090 ) N ;
    - spare_n05_4 AOI21x1_ASAP7_75t_L + PLACED ( 193715 180090 ) N ;
    - spare_n05_5 XOR2x1_ASAP7_75t_L + PLACED ( 194147 180090 ) N ;
    - spare_n05_tie TIELOx1_ASAP7_75t_L + PLACED ( 194795 180090 ) N ;
    - spare_n06_0 SDFHx1_ASAP7_75t_L + PLACED ( 227905 179550 ) N ;
    - spare_n06_1 NAND2x1_ASAP7_75t_L + PLACED ( 227905 180090 ) N ;
    - spare_n06_2 NOR2x1_ASAP7_75t_L + PLACED ( 228229 180090 ) N ;
    - spare_n06_3 INVx1_ASAP7_75t_L + PLACED ( 228553 180090 ) N ;
    - spare_n06_4 AOI21x1_ASAP7_75t_L + PLACED ( 228715 180090 ) N ;
    - spare_n06_5 XOR2x1_ASAP7_75t_L + PLACED ( 229147 180090 ) N ;
    - spare_n06_tie TIELOx1_ASAP7_75t_L + PLACED ( 229795 180090 ) N ;
    - spare_n07_0 SDFHx1_ASAP7_75t_L + PLACED ( 262905 179550 ) N ;
    - spare_n07_1 NAND2x1_ASAP7_75t_L + PLACED ( 262905 180090 ) N ;
    - spare_n07_2 NOR2x1_ASAP7_75t_L + PLACED ( 263229 180090 ) N ;
    - spare_n07_3 INVx1_ASAP7_75t_L + PLACED ( 263553 180090 ) N ;
    - spare_n07_4 AOI21x1_ASAP7_75t_L + PLACED ( 263715 180090 ) N ;
    - spare_n07_5 XOR2x1_ASAP7_75t_L + PLACED ( 264147 180090 ) N ;
    - spare_n07_tie TIELOx1_ASAP7_75t_L + PLACED ( 264795 180090 ) N ;
    - spare_n08_0 SDFHx1_ASAP7_75t_L + PLACED ( 297905 179550 ) N ;
    - spare_n08_1 NAND2x1_ASAP7_75t_L + PLACED ( 297905 180090 ) N ;
    - spare_n08_2 NOR2x1_ASAP7_75t_L + PLACED ( 298229 180090 ) N ;
    - spare_n08_3 INVx1_ASAP7_75t_L + PLACED ( 298553 180090 ) N ;
    - spare_n08_4 AOI21x1_ASAP7_75t_L + PLACED ( 298715 180090 ) N ;
    - spare_n08_5 XOR2x1_ASAP7_75t_L + PLACED ( 299147 180090 ) N ;
    - spare_n08_tie TIELOx1_ASAP7_75t_L + PLACED ( 299795 180090 ) N ;
    - spare_n09_0 SDFHx1_ASAP7_75t_L + PLACED ( 332905 179550 ) N ;
    - spare_n09_1 NAND2x1_ASAP7_75t_L + PLACED ( 332905 180090 ) N ;
    - spare_n09_2 NOR2x1_ASAP7_75t_L + PLACED ( 333229 180090 ) N ;
    - spare_n09_3 INVx1_ASAP7_75t_L + PLACED ( 333553 180090 ) N ;
    - spare_n09_4 AOI21x1_ASAP7_75t_L + PLACED ( 333715 180090 ) N ;
    - spare_n09_5 XOR2x1_ASAP7_75t_L + PLACED ( 334147 180090 ) N ;
    - spare_n09_tie TIELOx1_ASAP7_75t_L + PLACED ( 334795 180090 ) N ;
    - spare_n10_0 SDFHx1_ASAP7_75t_L + PLACED ( 367905 179550 ) N ;
    - spare_n10_1 NAND2x1_ASAP7_75t_L + PLACED ( 367905 180090 ) N ;
    - spare_n10_2 NOR2x1_ASAP7_75t_L + PLACED ( 368229 180090 ) N ;
    - spare_n10_3 INVx1_ASAP7_75t_L + PLACED ( 368553 180090 ) N ;
    - spare_n10_4 AOI21x1_ASAP7_75t_L + PLACED ( 368715 180090 ) N ;
    - spare_n10_5 XOR2x1_ASAP7_75t_L + PLACED ( 369147 180090 ) N ;
    - spare_n10_tie TIELOx1_ASAP7_75t_L + PLACED ( 369795 180090 ) N ;
    - spare_n11_0 SDFHx1_ASAP7_75t_L + PLACED ( 402905 179550 ) N ;
    - spare_n11_1 NAND2x1_ASAP7_75t_L + PLACED ( 402905 180090 ) N ;
    - spare_n11_2 NOR2x1_ASAP7_75t_L + PLACED ( 403229 180090 ) N ;
    - spare_n11_3 INVx1_ASAP7_75t_L + PLACED ( 403553 180090 ) N ;
    - spare_n11_4 AOI21x1_ASAP7_75t_L + PLACED ( 403715 180090 ) N ;
    - spare_n11_5 XOR2x1_ASAP7_75t_L + PLACED ( 404147 180090 ) N ;
    - spare_n11_tie TIELOx1_ASAP7_75t_L + PLACED ( 404795 180090 ) N ;
    - spare_n12_0 SDFHx1_ASAP7_75t_L + PLACED ( 437905 179550 ) N ;
    - spare_n12_1 NAND2x1_ASAP7_75t_L + PLACED ( 437905 180090 ) N ;
    - spare_n12_2 NOR2x1_ASAP7_75t_L + PLACED ( 438229 180090 ) N ;
    - spare_n12_3 INVx1_ASAP7_75t_L + PLACED ( 438553 180090 ) N ;
    - spare_n12_4 AOI21x1_ASAP7_75t_L + PLACED ( 438715 180090 ) N ;
    - spare_n12_5 XOR2x1_ASAP7_75t_L + PLACED ( 439147 180090 ) N ;
    - spare_n12_tie TIELOx1_ASAP7_75t_L + PLACED ( 439795 180090 ) N ;
    - spare_n13_0 SDFHx1_ASAP7_75t_L + PLACED ( 472905 179550 ) N ;
    - spare_n13_1 NAND2x1_ASAP7_75t_L + PLACED ( 472905 180090 ) N ;
    - spare_n13_2 NOR2x1_ASAP7_75t_L + PLACED ( 473229 180090 ) N ;
    - spare_n13_3 INVx1_ASAP7_75t_L + PLACED ( 473553 180090 ) N ;
    - spare_n13_4 AOI21x1_ASAP7_75t_L + PLACED ( 473715 180090 ) N ;
    - spare_n13_5 XOR2x1_ASAP7_75t_L + PLACED ( 474147 180090 ) N ;
    - spare_n13_tie TIELOx1_ASAP7_75t_L + PLACED ( 474795 180090 ) N ;
    - spare_n14_0 SDFHx1_ASAP7_75t_L + PLACED ( 507905 179550 ) N ;
    - spare_n14_1 NAND2x1_ASAP7_75t_L + PLACED ( 507905 180090 ) N ;
    - spare_n14_2 NOR2x1_ASAP7_75t_L + PLACED ( 508229 180090 ) N ;
    - spare_n14_3 INVx1_ASAP7_75t_L + PLACED ( 508553 180090 ) N ;
    - spare_n14_4 AOI21x1_ASAP7_75t_L + PLACED ( 508715 180090 ) N ;
    - spare_n14_5 XOR2x1_ASAP7_75t_L + PLACED ( 509147 180090 ) N ;
    - spare_n14_tie TIELOx1_ASAP7_75t_L + PLACED ( 509795 180090 ) N ;
    - spare_n15_0 SDFHx1_ASAP7_75t_L + PLACED ( 542905 179550 ) N ;
    - spare_n15_1 NAND2x1_ASAP7_75t_L + PLACED ( 542905 180090 ) N ;
    - spare_n15_2 NOR2x1_ASAP7_75t_L + PLACED ( 543229 180090 ) N ;
    - spare_n15_3 INVx1_ASAP7_75t_L + PLACED ( 543553 180090 ) N ;
    - spare_n15_4 AOI21x1_ASAP7_75t_L + PLACED ( 543715 180090 ) N ;
    - spare_n15_5 XOR2x1_ASAP7_75t_L + PLACED ( 544147 180090 ) N ;
    - spare_n15_tie TIELOx1_ASAP7_75t_L + PLACED ( 544795 180090 ) N ;
    - spare_n16_0 SDFHx1_ASAP7_75t_L + PLACED ( 577905 179550 ) N ;
    - spare_n16_1 NAND2x1_ASAP7_75t_L + PLACED ( 577905 180090 ) N ;
    - spare_n16_2 NOR2x1_ASAP7_75t_L + PLACED ( 578229 180090 ) N ;
    - spare_n16_3 INVx1_ASAP7_75t_L + PLACED ( 578553 180090 ) N ;
    - spare_n16_4 AOI21x1_ASAP7_75t_L + PLACED ( 578715 180090 ) N ;
    - spare_n16_5 XOR2x1_ASAP7_75t_L + PLACED ( 579147 180090 ) N ;
    - spare_n16_tie TIELOx1_ASAP7_75t_L + PLACED ( 579795 180090 ) N ;
    - spare_n17_0 SDFHx1_ASAP7_75t_L + PLACED ( 612905 179550 ) N ;
    - spare_n17_1 NAND2x1_ASAP7_75t_L + PLACED ( 612905 180090 ) N ;
    - spare_n17_2 NOR2x1_ASAP7_75t_L + PLACED ( 613229 180090 ) N ;
    - spare_n17_3 INVx1_ASAP7_75t_L + PLACED ( 613553 180090 ) N ;
    - spare_n17_4 AOI21x1_ASAP7_75t_L + PLACED ( 613715 180090 ) N ;
    - spare_n17_5 XOR2x1_ASAP7_75t_L + PLACED ( 614147 180090 ) N ;
    - spare_n17_tie TIELOx1_ASAP7_75t_L + PLACED ( 614795 180090 ) N ;
    - spare_n18_0 SDFHx1_ASAP7_75t_L + PLACED ( 647905 179550 ) N ;
    - spare_n18_1 NAND2x1_ASAP7_75t_L + PLACED ( 647905 180090 ) N ;
    - spare_n18_2 NOR2x1_ASAP7_75t_L + PLACED ( 648229 180090 ) N ;
    - spare_n18_3 INVx1_ASAP7_75t_L + PLACED ( 648553 180090 ) N ;
    - spare_n18_4 AOI21x1_ASAP7_75t_L + PLACED ( 648715 180090 ) N ;
    - spare_n18_5 XOR2x1_ASAP7_75t_L + PLACED ( 649147 180090 ) N ;
    - spare_n18_tie TIELOx1_ASAP7_75t_L + PLACED ( 649795 180090 ) N ;
    - spare_n19_0 SDFHx1_ASAP7_75t_L + PLACED ( 682905 179550 ) N ;
    - spare_n19_1 NAND2x1_ASAP7_75t_L + PLACED ( 682905 180090 ) N ;
    - spare_n19_2 NOR2x1_ASAP7_75t_L + PLACED ( 683229 180090 ) N ;
    - spare_n19_3 INVx1_ASAP7_75t_L + PLACED ( 683553 180090 ) N ;
    - spare_n19_4 AOI21x1_ASAP7_75t_L + PLACED ( 683715 180090 ) N ;
    - spare_n19_5 XOR2x1_ASAP7_75t_L + PLACED ( 684147 180090 ) N ;
    - spare_n19_tie TIELOx1_ASAP7_75t_L + PLACED ( 684795 180090 ) N ;
    - spare_n20_0 SDFHx1_ASAP7_75t_L + PLACED ( 717905 179550 ) N ;
    - spare_n20_1 NAND2x1_ASAP7_75t_L + PLACED ( 717905 180090 ) N ;
    - spare_n20_2 NOR2x1_ASAP7_75t_L + PLACED ( 718229 180090 ) N ;
    - spare_n20_3 INVx1_ASAP7_75t_L + PLACED ( 718553 180090 ) N ;
    - spare_n20_4 AOI21x1_ASAP7_75t_L + PLACED ( 718715 180090 ) N ;
    - spare_n20_5 XOR2x1_ASAP7_75t_L + PLACED ( 719147 180090 ) N ;
    - spare_n20_tie TIELOx1_ASAP7_75t_L + PLACED ( 719795 180090 ) N ;
    - spare_n21_0 SDFHx1_ASAP7_75t_L + PLACED ( 752905 179550 ) N ;
    - spare_n21_1 NAND2x1_ASAP7_75t_L + PLACED ( 752905 180090 ) N ;
    - spare_n21_2 NOR2x1_ASAP7_75t_L + PLACED ( 753229 180090 ) N ;
    - spare_n21_3 INVx1_ASAP7_75t_L + PLACED ( 753553 180090 ) N ;
    - spare_n21_4 AOI21x1_ASAP7_75t_L + PLACED ( 753715 180090 ) N ;
    - spare_n21_5 XOR2x1_ASAP7_75t_L + PLACED ( 754147 180090 ) N ;
    - spare_n21_tie TIELOx1_ASAP7_75t_L + PLACED ( 754795 180090 ) N ;
    - spare_n22_0 SDFHx1_ASAP7_75t_L + PLACED ( 787905 179550 ) N ;
    - spare_n22_1 NAND2x1_ASAP7_75t_L + PLACED ( 787905 180090 ) N ;
    - spare_n22_2 NOR2x1_ASAP7_75t_L + PLACED ( 788229 180090 ) N ;
    - spare_n22_3 INVx1_ASAP7_75t_L + PLACED ( 788553 180090 ) N ;
    - spare_n22_4 AOI21x1_ASAP7_75t_L + PLACED ( 788715 180090 ) N ;
    - spare_n22_5 XOR2x1_ASAP7_75t_L + PLACED ( 789147 180090 ) N ;
    - spare_n22_tie TIELOx1_ASAP7_75t_L + PLACED ( 789795 180090 ) N ;
    - spare_n23_0 SDFHx1_ASAP7_75t_L + PLACED ( 822905 179550 ) N ;
    - spare_n23_1 NAND2x1_ASAP7_75t_L + PLACED ( 822905 180090 ) N ;
    - spare_n23_2 NOR2x1_ASAP7_75t_L + PLACED ( 823229 180090 ) N ;
    - spare_n23_3 INVx1_ASAP7_75t_L + PLACED ( 823553 180090 ) N ;
    - spare_n23_4 AOI21x1_ASAP7_75t_L + PLACED ( 823715 180090 ) N ;
    - spare_n23_5 XOR2x1_ASAP7_75t_L + PLACED ( 824147 180090 ) N ;
    - spare_n23_tie TIELOx1_ASAP7_75t_L + PLACED ( 824795 180090 ) N ;
    - spare_n24_0 SDFHx1_ASAP7_75t_L + PLACED ( 857905 179550 ) N ;
    - spare_n24_1 NAND2x1_ASAP7_75t_L + PLACED ( 857905 180090 ) N ;
    - spare_n24_2 NOR2x1_ASAP7_75t_L + PLACED ( 858229 180090 ) N ;
    - spare_n24_3 INVx1_ASAP7_75t_L + PLACED ( 858553 180090 ) N ;
    - spare_n24_4 AOI21x1_ASAP7_75t_L + PLACED ( 858715 180090 ) N ;
    - spare_n24_5 XOR2x1_ASAP7_75t_L + PLACED ( 859147 180090 ) N ;
    - spare_n24_tie TIELOx1_ASAP7_75t_L + PLACED ( 859795 180090 ) N ;
    - spare_n25_0 SDFHx1_ASAP7_75t_L + PLACED ( 892905 179550 ) N ;
    - spare_n25_1 NAND2x1_ASAP7_75t_L + PLACED ( 892905 180090 ) N ;
    - spare_n25_2 NOR2x1_ASAP7_75t_L + PLACED ( 893229 180090 ) N ;
    - spare_n25_3 INVx1_ASAP7_75t_L + PLACED ( 893553 180090 ) N ;
    - spare_n25_4 AOI21x1_ASAP7_75t_L + PLACED ( 893715 180090 ) N ;
    - spare_n25_5 XOR2x1_ASAP7_75t_L + PLACED ( 894147 180090 ) N ;
    - spare_n25_tie TIELOx1_ASAP7_75t_L + PLACED ( 894795 180090 ) N ;
    - spare_n26_0 SDFHx1_ASAP7_75t_L + PLACED ( 927905 179550 ) N ;
    - spare_n26_1 NAND2x1_ASAP7_75t_L + PLACED ( 927905 180090 ) N ;
    - spare_n26_2 NOR2x1_ASAP7_75t_L + PLACED ( 928229 180090 ) N ;
    - spare_n26_3 INVx1_ASAP7_75t_L + PLACED ( 928553 180090 ) N ;
    - spare_n26_4 AOI21x1_ASAP7_75t_L + PLACED ( 928715 180090 ) N ;
    - spare_n26_5 XOR2x1_ASAP7_75t_L + PLACED ( 929147 180090 ) N ;
    - spare_n26_tie TIELOx1_ASAP7_75t_L + PLACED ( 929795 180090 ) N ;
END COMPONENTS
END DESIGN
