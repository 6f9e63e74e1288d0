VERSION 5.8 ;
MACRO mvu_stripe
  SIZE 10 BY 10 ;
END mvu_stripe
END LIBRARY
