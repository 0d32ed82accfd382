9b11f9ec058a11ad14096f685994fdc2a6b8092639e8f8dc231a0d26662ce4a7  tklink.def
