VERSION 5.8 ;
DESIGN case ;
END DESIGN
