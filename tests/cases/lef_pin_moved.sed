# beam_ready moved one track east, onto the place of beam_record[0]
/^  PIN beam_ready$/,/^  END beam_ready$/s/RECT .*/RECT  2.496 185.676 2.52 185.76 ;/
