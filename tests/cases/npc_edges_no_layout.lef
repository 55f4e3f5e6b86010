VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pelite_ddc_npc_missing
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.840 BY 2.720 ;
  SITE unithd ;
END pelite_ddc_npc_missing

END LIBRARY
