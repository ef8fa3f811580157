VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cwr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
COMPONENTS 2 ;
    - u_packer0 cwr_packer + FIXED ( 2000 2000 ) N ;
    - top_cell BUFx2_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 32 + SHAPE STRIPE ( 500 800 ) ( 29000 800 )
      NEW M7 32 + SHAPE STRIPE ( 3000 500 ) ( 3000 28500 )
      NEW M7 32 + SHAPE STRIPE ( 5304 500 ) ( 5304 28500 )
      NEW M7 32 + SHAPE STRIPE ( 7608 500 ) ( 7608 28500 )
      NEW M7 32 + SHAPE STRIPE ( 9912 500 ) ( 9912 28500 )
      NEW M7 32 + SHAPE STRIPE ( 12216 500 ) ( 12216 28500 )
      NEW M7 32 + SHAPE STRIPE ( 14520 500 ) ( 14520 28500 )
      NEW M7 32 + SHAPE STRIPE ( 16824 500 ) ( 16824 28500 )
      NEW M7 32 + SHAPE STRIPE ( 19128 500 ) ( 19128 28500 )
      NEW M7 32 + SHAPE STRIPE ( 21432 500 ) ( 21432 28500 )
      NEW M8 1000 + SHAPE STRIPE ( 500 26000 ) ( 29000 26000 )
      NEW M9 1600 + SHAPE STRIPE ( 10000 500 ) ( 10000 29000 )
      NEW M6 0 + SHAPE STRIPE ( 3000 800 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 3000 4576 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 3000 6880 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 3000 9184 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 3000 11488 ) VIA67
      NEW M7 0 + SHAPE STRIPE ( 3000 26000 ) VIA78
      NEW M6 0 + SHAPE STRIPE ( 5304 800 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 5304 4576 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 5304 6880 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 5304 9184 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 5304 11488 ) VIA67
      NEW M7 0 + SHAPE STRIPE ( 5304 26000 ) VIA78
      NEW M6 0 + SHAPE STRIPE ( 7608 800 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 7608 4576 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 7608 6880 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 7608 9184 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 7608 11488 ) VIA67
      NEW M7 0 + SHAPE STRIPE ( 7608 26000 ) VIA78
      NEW M6 0 + SHAPE STRIPE ( 9912 800 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 9912 4576 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 9912 6880 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 9912 9184 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 9912 11488 ) VIA67
      NEW M7 0 + SHAPE STRIPE ( 9912 26000 ) VIA78
      NEW M6 0 + SHAPE STRIPE ( 12216 800 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 12216 4576 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 12216 6880 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 12216 9184 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 12216 11488 ) VIA67
      NEW M7 0 + SHAPE STRIPE ( 12216 26000 ) VIA78
      NEW M6 0 + SHAPE STRIPE ( 14520 800 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 14520 4576 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 14520 6880 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 14520 9184 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 14520 11488 ) VIA67
      NEW M7 0 + SHAPE STRIPE ( 14520 26000 ) VIA78
      NEW M6 0 + SHAPE STRIPE ( 16824 800 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 16824 4576 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 16824 6880 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 16824 9184 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 16824 11488 ) VIA67
      NEW M7 0 + SHAPE STRIPE ( 16824 26000 ) VIA78
      NEW M6 0 + SHAPE STRIPE ( 19128 800 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 19128 4576 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 19128 6880 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 19128 9184 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 19128 11488 ) VIA67
      NEW M7 0 + SHAPE STRIPE ( 19128 26000 ) VIA78
      NEW M6 0 + SHAPE STRIPE ( 21432 800 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 21432 4576 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 21432 6880 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 21432 9184 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 21432 11488 ) VIA67
      NEW M7 0 + SHAPE STRIPE ( 21432 26000 ) VIA78
      NEW M8 0 + SHAPE STRIPE ( 10000 26000 ) VIA89 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 32 + SHAPE STRIPE ( 500 1200 ) ( 29000 1200 )
      NEW M7 32 + SHAPE STRIPE ( 3128 500 ) ( 3128 28500 )
      NEW M7 32 + SHAPE STRIPE ( 5432 500 ) ( 5432 28500 )
      NEW M7 32 + SHAPE STRIPE ( 7736 500 ) ( 7736 28500 )
      NEW M7 32 + SHAPE STRIPE ( 10040 500 ) ( 10040 28500 )
      NEW M7 32 + SHAPE STRIPE ( 12344 500 ) ( 12344 28500 )
      NEW M7 32 + SHAPE STRIPE ( 14648 500 ) ( 14648 28500 )
      NEW M7 32 + SHAPE STRIPE ( 16952 500 ) ( 16952 28500 )
      NEW M7 32 + SHAPE STRIPE ( 19256 500 ) ( 19256 28500 )
      NEW M7 32 + SHAPE STRIPE ( 21560 500 ) ( 21560 28500 )
      NEW M8 1000 + SHAPE STRIPE ( 500 27500 ) ( 29000 27500 )
      NEW M9 1600 + SHAPE STRIPE ( 12000 500 ) ( 12000 29000 )
      NEW M6 0 + SHAPE STRIPE ( 3128 1200 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 3128 4704 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 3128 7008 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 3128 9312 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 3128 11616 ) VIA67
      NEW M7 0 + SHAPE STRIPE ( 3128 27500 ) VIA78
      NEW M6 0 + SHAPE STRIPE ( 5432 1200 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 5432 4704 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 5432 7008 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 5432 9312 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 5432 11616 ) VIA67
      NEW M7 0 + SHAPE STRIPE ( 5432 27500 ) VIA78
      NEW M6 0 + SHAPE STRIPE ( 7736 1200 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 7736 4704 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 7736 7008 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 7736 9312 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 7736 11616 ) VIA67
      NEW M7 0 + SHAPE STRIPE ( 7736 27500 ) VIA78
      NEW M6 0 + SHAPE STRIPE ( 10040 1200 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 10040 4704 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 10040 7008 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 10040 9312 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 10040 11616 ) VIA67
      NEW M7 0 + SHAPE STRIPE ( 10040 27500 ) VIA78
      NEW M6 0 + SHAPE STRIPE ( 12344 1200 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 12344 4704 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 12344 7008 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 12344 9312 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 12344 11616 ) VIA67
      NEW M7 0 + SHAPE STRIPE ( 12344 27500 ) VIA78
      NEW M6 0 + SHAPE STRIPE ( 14648 1200 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 14648 4704 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 14648 7008 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 14648 9312 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 14648 11616 ) VIA67
      NEW M7 0 + SHAPE STRIPE ( 14648 27500 ) VIA78
      NEW M6 0 + SHAPE STRIPE ( 16952 1200 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 16952 4704 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 16952 7008 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 16952 9312 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 16952 11616 ) VIA67
      NEW M7 0 + SHAPE STRIPE ( 16952 27500 ) VIA78
      NEW M6 0 + SHAPE STRIPE ( 19256 1200 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 19256 4704 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 19256 7008 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 19256 9312 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 19256 11616 ) VIA67
      NEW M7 0 + SHAPE STRIPE ( 19256 27500 ) VIA78
      NEW M6 0 + SHAPE STRIPE ( 21560 1200 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 21560 4704 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 21560 7008 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 21560 9312 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 21560 11616 ) VIA67
      NEW M7 0 + SHAPE STRIPE ( 21560 27500 ) VIA78
      NEW M8 0 + SHAPE STRIPE ( 12000 27500 ) VIA89 ;
END SPECIALNETS
END DESIGN
