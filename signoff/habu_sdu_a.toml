# Base stepping: no settings beyond the shared configuration.
