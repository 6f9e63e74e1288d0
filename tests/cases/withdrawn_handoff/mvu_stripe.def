VERSION 5.8 ;
DESIGN mvu_stripe ;
END DESIGN
