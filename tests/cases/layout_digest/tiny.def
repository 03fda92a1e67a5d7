DESIGN tiny ;
END DESIGN
