VERSION 5.8 ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
