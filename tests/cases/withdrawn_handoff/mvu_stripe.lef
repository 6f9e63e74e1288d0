VERSION 5.8 ;
MACRO mvu_stripe
  CLASS BLOCK ;
  SIZE 100 BY 100 ;
  OBS
    LAYER Metal4 ;
      RECT 10 10 90 90 ;
  END
END mvu_stripe
MACRO RM_IHPSG13_1P_1024x64_c2_bm_bist
  CLASS BLOCK ;
  SIZE 80 BY 80 ;
END RM_IHPSG13_1P_1024x64_c2_bm_bist
END LIBRARY
