c00732209af008bd0c0737229232d206d88f5bbf5f69933f52602f1f224c45e1  3_place.def
